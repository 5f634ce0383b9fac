================================================================================
Malindi-WMR Verification
================================================================================

1. Method
================================================================================

The reference model (model/) is the bit-exact statement of the function. A
generator in the model writes case files into tests/cases/, one for each run
of the top-level testbench. The testbench (tb/) reads a case file, drives the
video and register ports, and checks every output cycle: valid, start of
frame, end of line and data against the input 51 cycles earlier, and each
valid pixel's four alphas against the case file. It measures every pixel's
latency and fails if one differs from 51.

2. Case files
================================================================================

A case file is text with one command a line. A ``#`` starts a comment. Numbers
are hexadecimal without prefix. The file holds two command streams, run at the
same time by the testbench: the register stream (lines starting ``REG``) and
the video stream (lines starting ``VID``). Expected alphas (lines starting
``EXP``) are consumed by the output monitor in the order of valid output
pixels. Each stream keeps its own order.

The commands are listed in the following table.

======================================  ========================================
Command                                 Action
======================================  ========================================
``REG W addr data``                     register write
``REG C addr data mask``                register read, fail unless
                                        ``(rdata & mask) == data``
``REG P addr mask value``               read repeatedly until
                                        ``(rdata & mask) == value``
``REG M n``                             register mark n reached
``REG A n``                             wait until video mark n is reached
``VID L count sof pace``                send one line of count pixels, start
                                        of frame on the first if sof is 1, end
                                        of line on the last. pace 0 sends the
                                        line without gaps, pace 1 uses the
                                        run's pacing (plusarg ``pace``)
``VID G cycles``                        cycles without valid
``VID M n``                             video mark n reached (at the first
                                        cycle after the last command)
``VID A n``                             wait, sending no valid pixel, until
                                        register mark n is reached
``VID X count sof pace``                as L, but the outputs of the line are
                                        not held to EXP lines (their video
                                        and latency are still checked)
``VID N count sof pace``                as L, but without end of line on the
                                        last pixel, so the next command's
                                        pixels continue the line unless it
                                        starts a frame
``EXP count alpha``                     the next count valid output pixels
                                        have the 48-bit alpha value alpha
``RST core cfg cycles``                 assert the named resets (1 = assert)
                                        for the given cycles of clk_core
                                        (core) or clk_cfg (cfg alone); pixels
                                        in flight are dropped from the
                                        checks
``END``                                 end of the case
======================================  ========================================

Pixel data are chosen by the testbench and are not in the case file. The run's
pacing (plusarg ``pace``) is one of ``full`` (every cycle valid), ``four``
(four valid cycles in five) and ``random`` (random gaps, seeded by plusarg
``seed``). A case file is written so that its expected alphas do not depend
on the pacing: every register write whose effect depends on timing is
fenced by marks.
