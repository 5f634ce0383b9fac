================================================================================
Malindi-WMR Interface
================================================================================

1. Ports
================================================================================

The block has the ports listed in the following table. Video ports and the
scan ports are in the clk_core domain, the register port in the clk_cfg
domain.

====================  =====  =====  ==============================================
Port                  Dir    Bits   Function
====================  =====  =====  ==============================================
clk_core              in     1      core clock, 673 ps; may run slower than its
                                    rated period while its frequency stays at
                                    least twice that of clk_cfg
clk_cfg               in     1      register port clock, 5 ns
rst_core_n            in     1      core reset, asynchronous, active low
rst_cfg_n             in     1      register port reset, asynchronous, active low
vin_valid             in     1      input pixel valid
vin_sof               in     1      start of frame, with the first pixel
vin_eol               in     1      end of line, with the last pixel of a line
vin_data              in     36     RGB, 12 bits a component
vout_valid            out    1      output pixel valid
vout_sof              out    1      start of frame
vout_eol              out    1      end of line
vout_data             out    36     RGB, as received
vout_alpha            out    48     alpha of window w in bits 12 w + 11 to 12 w
cfg_req               in     1      request, four-phase
cfg_ack               out    1      acknowledge
cfg_we                in     1      1 write, 0 read
cfg_addr              in     16     word address
cfg_wdata             in     32     write data
cfg_rdata             out    32     read data, valid while cfg_ack is 1 after
                                    a read
scan_en               in     1      scan shift enable
scan_in               in     K      scan chain inputs
scan_out              out    K      scan chain outputs
====================  =====  =====  ==============================================

K is ``SCAN_CHAINS`` of package ``wmr_pkg``.

2. Video
================================================================================

The video ports follow valid-only AXI4-Stream: there is no ready, and a pixel
is transferred in each cycle with vin_valid at 1. vin_sof and vin_eol are
read only with vin_valid. A pixel sampled on clock edge k appears on the
output after edge k + 51, with its sof, eol and data unchanged and its four
alphas, and every output cycle repeats the input cycle 51 cycles earlier.
While vout_valid is 0, vout_sof, vout_eol, vout_data and vout_alpha are 0,
except in the first 16 cycles of a core reset (below).
The alpha of a window is 0 wherever its lane is not active, and an active
lane gives 4095 minus its alpha when the window is inverted (3.8).

Input pixels in cycles where the core is in reset are not transferred.
Pixels are transferred from the third rising edge of clk_core after
rst_core_n rises. The core reset reaches the east end of the block through
the tiles, so pixels in flight when rst_core_n is asserted may still leave
during its first 16 cycles. In those first 16 cycles the other video outputs
may be nonzero while vout_valid is 0. From then until 51 cycles after
rst_core_n is released, vout_valid is 0.

3. Register port
================================================================================

3.1 Handshake
--------------------------------------------------------------------------------

A transfer is a four-phase handshake on clk_cfg. The master drives cfg_we,
cfg_addr and cfg_wdata and raises cfg_req, holds all four until cfg_ack is
1, then lowers cfg_req. The block lowers cfg_ack after it sees cfg_req low.
The next transfer starts with cfg_ack low. Read data is valid while cfg_ack
is 1, and cfg_rdata is 0 otherwise. cfg_rdata is 0 while a write is
acknowledged.

A write to an address that is not listed is acknowledged and ignored. A read
of an address that is not listed, or of a write-only register, returns 0.
Reads have no side effects.

3.2 Register map
--------------------------------------------------------------------------------

The registers are listed in the following table. Addresses are word
addresses. Reset values apply after a core reset.

===========  =============  ======  ==========  ==================================
Name         Address        Access  Reset       Content
===========  =============  ======  ==========  ==================================
ID           0x0000         RO      0x574D5201  block identifier
CONFIG       0x0001         RO      see 3.3     sizes
CONTROL      0x0002         RW      0           bits 3:0 ENABLE, bits 7:4 INVERT,
                                                one bit a window; see 3.8
FRAME_LINES  0x0003         RW      2160        bits 11:0 lines a frame, 1 to 4095
COMMIT       0x0004         WO      0           bit 0 POINTS, bit 1 HOMOGRAPHY
STATUS       0x0005         RW1C    0           see 3.4
DROP_COUNT   0x0006         RW      0           bits 15:0 lines with a dropped
                                                segment, saturating; any write
                                                clears it
REACH        0x0010+w       RW      4           bits 3:0 reach exponent R of
                                                window w, 1 to 10; a value of
                                                bits 3:0 outside 1 to 10 is
                                                clamped to 1 or 10
HOMOGRAPHY   0x0020+16w+k   RW      see 3.5     coefficient hk of window w,
                                                k = 0 to 8 (shadow set)
POINT_X      0x0100+2i      WO      0           bits 23:0 x of control point i
POINT_Y      0x0101+2i      WO      --          bits 23:0 y of control point i,
                                                writes the point
CURVE        0x1000+256w+e  WO      --          entry e of the curve of window w
===========  =============  ======  ==========  ==================================

i runs from 0 to 95 and e from 0 to 255. Bits outside a register's fields
are ignored on a write and read as 0.

3.3 CONFIG
--------------------------------------------------------------------------------

CONFIG reads ``EVALS_PER_TILE`` in bits 7:0, the tiles (8) in bits 15:8 and
``SLOTS`` in bits 23:16.

3.4 STATUS
--------------------------------------------------------------------------------

STATUS has sticky bits, cleared by writing 1 to them, and read-only bits.

=====  ================  ======  ==================================================
Bit    Name              Access  Set when
=====  ================  ======  ==================================================
0      SOF_EARLY         W1C     a line was off because of an early start of frame
1      LINE_EXTRA        W1C     a line was off because the frame was too long
2      LINE_UNPREPARED   W1C     a line was off for any other reason
3      WRITE_REJECTED    W1C     a write was not performed (commit pending)
4      SLOT_DROP         W1C     a line dropped a segment in reach
5      CROSS_DROP        W1C     a line dropped a crossing segment
16     COMMIT_PENDING    RO      a commit waits to start its pass
17     FLATTEN_BUSY      RO      a flattener pass is running
18     TABLE_WAITING     RO      a completed table waits for the frame boundary
19     TABLE_ACTIVE      RO      a table has been taken since the core reset
=====  ================  ======  ==================================================

SOF_EARLY, LINE_EXTRA and LINE_UNPREPARED mark only off lines, and are set
two cycles of clk_core after the line's first pixel is sampled
(specification, section 4.2). COMMIT_PENDING falls one cycle before
FLATTEN_BUSY rises, so a STATUS read can see COMMIT_PENDING, FLATTEN_BUSY
and TABLE_WAITING all 0 while a pass starts (specification, section 4.4).

3.5 Homography
--------------------------------------------------------------------------------

HOMOGRAPHY writes the shadow set and reads return it. A HOMOGRAPHY commit
copies the shadow set into the committed set that the flattener uses. After a
core reset both sets hold the identity (h0 = h4 = h8 = 0x00100000, others 0).

3.6 Control points
--------------------------------------------------------------------------------

A write to POINT_X holds x in a staging register. A write to POINT_Y of
point i writes the staged x and the written y into entry i of the shadow
control point bank. The points are written through the port into SRAM and
cannot be read back.

3.7 Curves
--------------------------------------------------------------------------------

A curve entry holds the base (u12.4) in bits 31:16 and the slope (s11.4) in
bits 15:0. Curves are not double-buffered: a write takes effect for the
pixels that enter after it (specification, section 5.4). Curve contents are
not reset, so software writes the curves of a window before enabling it.

3.8 Window control
--------------------------------------------------------------------------------

CONTROL holds two bits for each window w, as the following table shows.

=====  ======  ======  =======  ===============================================
Bits   Name    Access  Reset    Function
=====  ======  ======  =======  ===============================================
3:0    ENABLE  RW      0        bit w draws window w
7:4    INVERT  RW      0        bit 4 + w inverts the alpha of window w
=====  ======  ======  =======  ===============================================

Both fields follow the same rules. A write while a commit is pending is not
performed for either field and sets STATUS.WRITE_REJECTED. A read returns
the last value written. A flattener pass captures both fields at its start,
and they take effect with the table that the pass makes, from line 0 of the
first frame that uses that table (specification, section 4.3). A write
between commits changes nothing that is drawn. A frame is never partly
inverted, unless FRAME_LINES is raised after the frame's boundary: the lines
past the old count are then drawn from the table taken at that boundary.

The lane of window w is active for a pixel when the pixel is valid, the line
is on, and window w is enabled in the line's settings. An active lane of an
inverted window gives 4095 minus the alpha that the falloff rule gives, and
every other lane gives 0. Off lines (an early start of frame, lines past
FRAME_LINES, an unprepared line and the lines after a core reset) therefore
give 0 for every window, inverted or not.

Release 1.0 has no INVERT. It ignores CONTROL bits 7:4 on a write, reads them
as 0 and never inverts an alpha.

4. Requests that meet
================================================================================

The outcome where requests meet on one address or resource is given in the
following table.

==============================================  ==================================
Case                                            Outcome
==============================================  ==================================
Commit while a pass runs or a table waits       pending, starts when the
                                                flattener is idle and no table
                                                waits; acknowledged at once
Second commit while one is pending              its bits join the pending commit
Point, homography, CONTROL (ENABLE and INVERT)  acknowledged, not performed,
or REACH write while a commit is pending        STATUS.WRITE_REJECTED set
Control point write during a pass that          a POINT_Y write waits until the
follows a POINTS commit                         pass ends, then is performed; a
                                                POINT_X write is performed at
                                                once
Homography, CONTROL or REACH write during a     performed on the shadow values;
pass (no commit pending)                        the pass uses the values it
                                                captured at its start
Curve write during a gap-free line              waits for an input cycle without
                                                valid
Curve write and a pixel read of the same        the write lands in an invalid
entry                                           cycle's read slot; pixels after
                                                the write see the new entry
Enable or invert change in mid-frame            takes effect with the table of
                                                the next commit, from line 0 of
                                                the first frame that uses it
Inverted window on an off line                  alpha 0
Commit just before a frame boundary             the table is taken at the first
                                                boundary after its pass ends; the
                                                boundary takes a table that is
                                                complete by the fourth clk_core
                                                edge after the first pixel of the
                                                last line is sampled
FRAME_LINES written in mid-frame                used from the next line start; if
                                                raised after the frame's
                                                boundary, the lines past the old
                                                count are drawn from the table
                                                taken at that boundary
Start of frame at another line count            that line off, SOF_EARLY
Lines past FRAME_LINES                          off, LINE_EXTRA; a line whose
                                                preparation finished is drawn
                                                even where a FRAME_LINES written
                                                since makes it an extra line or
                                                its start of frame early
More segments in reach than slots               nearest bands kept (specification
                                                3.5), DROP_COUNT and SLOT_DROP
More crossing segments than slots               CROSS_DROP, parity of the line
                                                may be wrong
Register access while the core is in reset      an access that the core side
                                                performed before the reset
                                                reached it may still be
                                                acknowledged up to 3 cycles of
                                                clk_cfg plus 4 of clk_core after
                                                rst_core_n falls, and the reset
                                                clears what it wrote; any other
                                                access under way is acknowledged
                                                after the reset ends and
                                                performed then
Register access when rst_cfg_n is asserted      withdrawn; a waiting point or
                                                curve write is not performed;
                                                any other access under way is
                                                performed if its request has
                                                reached the core side, and
                                                otherwise not
Access in the first cycle after either reset    performed normally
==============================================  ==================================
