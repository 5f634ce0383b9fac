// ============================================================================
// wmr_flatten.sv : flattener pass, control point banks and table state
// ============================================================================

module wmr_flatten
  import wmr_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         core_rst_n,
  input  logic                         scan_en,

  // pass from the register port
  input  logic                         pass_start,
  input  logic                         pass_swap,
  input  logic [WINDOWS-1:0]           pass_enable,
  input  logic [WINDOWS*REACH_W-1:0]   pass_reach,
  input  logic [WINDOWS*9*HOMOG_W-1:0] homography,

  // control point writes
  input  logic                         point_req,
  input  logic [6:0]                   point_index,
  input  logic [2*VERTEX_W-1:0]        point_data,
  output logic                         point_ack,

  // state
  output logic                         flatten_ready,
  output logic                         flatten_busy,
  output logic                         table_waiting,
  output logic                         table_active,

  // segment table
  output logic                         seg_write,
  output logic [7:0]                   seg_address,
  output logic [RECORD_W-1:0]          seg_data,
  output logic                         active_bank,
  output logic [WINDOWS-1:0]           active_enable,
  output logic [WINDOWS*REACH_W-1:0]   active_reach,
  input  logic                         boundary
);

  localparam int POINT_ENTRIES = WINDOWS * 24;

  // ==========================================================================
  // Pass and table state
  // ==========================================================================
  logic                       pass_copy;
  logic                       copying;
  logic                       flattening;
  logic                       pass_end;
  logic                       copy_end;
  logic                       point_bank;
  logic [WINDOWS-1:0]         waiting_enable;
  logic [WINDOWS*REACH_W-1:0] waiting_reach;

  assign flatten_ready = !flatten_busy && !table_waiting;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      flatten_busy  <= 1'b0;
      pass_copy     <= 1'b0;
      copying       <= 1'b0;
      flattening    <= 1'b0;
      point_bank    <= 1'b0;
      table_waiting <= 1'b0;
      table_active  <= 1'b0;
      active_bank   <= 1'b0;
      active_enable <= '0;
      active_reach  <= {WINDOWS{4'd4}};
    end else begin
      // A POINTS pass swaps the banks and first copies the new active bank
      // into the new shadow bank.
      if (pass_start) begin
        flatten_busy <= 1'b1;
        pass_copy    <= pass_swap;
        copying      <= pass_swap;
        flattening   <= !pass_swap;
        point_bank   <= point_bank ^ pass_swap;
      end else if (copy_end) begin
        copying    <= 1'b0;
        flattening <= 1'b1;
      end else if (pass_end) begin
        flatten_busy  <= 1'b0;
        pass_copy     <= 1'b0;
        flattening    <= 1'b0;
        table_waiting <= 1'b1;
      end

      // The boundary takes a waiting table and its settings.
      if (boundary && table_waiting) begin
        table_waiting <= 1'b0;
        table_active  <= 1'b1;
        active_bank   <= !active_bank;
        active_enable <= waiting_enable;
        active_reach  <= waiting_reach;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pass_start) begin
      waiting_enable <= pass_enable;
      waiting_reach  <= pass_reach;
    end
  end

  // ==========================================================================
  // Control point memories
  // ==========================================================================
  // The active bank is read by the pass, and the shadow bank takes point
  // writes and the copy. Requests are registered in front of the macros.
  logic                  read_request;
  logic [6:0]            read_address;
  logic                  read_copy;
  logic [6:0]            read_tag;
  logic                  write_request;
  logic [6:0]            write_address;
  logic [2*VERTEX_W-1:0] write_data;
  logic [1:0]            bank_ce;
  logic [1:0]            bank_we;
  logic [6:0]            bank_address [2];
  logic [63:0]           bank_wdata;
  logic [63:0]           bank_rdata [2];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_ce[b] <= (1'(b) == point_bank) ? read_request : write_request;
        bank_we[b] <= (1'(b) != point_bank) && write_request;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 2; b++) begin
      bank_address[b] <= (1'(b) == point_bank) ? read_address : write_address;
    end
    bank_wdata <= {16'd0, write_data};
  end

  wmr_sram_128x64 u_points_0 (
    .clk   (clk_core),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  wmr_sram_128x64 u_points_1 (
    .clk   (clk_core),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  // Read returns, valid two cycles after the request registers
  logic [2:0]            return_valid;
  logic [2:0]            return_copy;
  logic [6:0]            return_tag [3];
  logic [2*VERTEX_W-1:0] return_data;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], read_request};
    end
  end

  always_ff @(posedge clk_core) begin
    return_copy   <= {return_copy[1:0], read_copy};
    return_tag[0] <= read_tag;
    return_tag[1] <= return_tag[0];
    return_tag[2] <= return_tag[1];
  end

  assign return_data = bank_rdata[point_bank][2*VERTEX_W-1:0];

  // ==========================================================================
  // Copy and point writes
  // ==========================================================================
  logic       copy_issuing;
  logic [6:0] copy_index;
  logic       copy_write;
  logic       point_write;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      copy_issuing <= 1'b0;
      copy_index   <= '0;
    end else if (pass_start) begin
      copy_issuing <= pass_swap;
      copy_index   <= '0;
    end else if (copy_issuing) begin
      copy_index <= copy_index + 1'b1;
      if (copy_index == 7'(POINT_ENTRIES - 1)) begin
        copy_issuing <= 1'b0;
      end
    end
  end

  assign copy_write = return_valid[2] && return_copy[2];
  assign copy_end   = copying && !copy_issuing && return_valid == '0;

  // Point writes wait while a POINTS pass runs. The request is still high in
  // the cycle of the acknowledge, so that cycle takes no write.
  assign point_write = point_req && !point_ack && !pass_copy && !copy_write;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      point_ack <= 1'b0;
    end else begin
      point_ack <= point_write;
    end
  end

  assign write_request = copy_write || point_write;
  assign write_address = copy_write ? return_tag[2] : point_index;
  assign write_data    = copy_write ? return_data : point_data;

  // ==========================================================================
  // Span fetch
  // ==========================================================================
  logic       fetch_issuing;
  logic       fetch_waiting;
  logic [1:0] fetch_slot;
  logic [4:0] span;
  logic       spans_done;
  logic [1:0] fetch_window;
  logic [6:0] span_base;
  logic [6:0] span_next;
  logic [2:0] span_following;
  logic       sub_busy;
  logic       last_point;

  assign span_base      = 7'(24 * span[4:3]) + 7'(3 * span[2:0]);
  assign span_following = span[2:0] + 3'd1;
  assign span_next      = 7'(24 * span[4:3]) + 7'(3 * span_following);
  assign last_point     = return_valid[2] && !return_copy[2] && return_tag[2][1:0] == 2'd3;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      fetch_issuing <= 1'b0;
      fetch_waiting <= 1'b0;
      fetch_slot    <= '0;
      span          <= '0;
      spans_done    <= 1'b0;
    end else if (pass_start) begin
      fetch_issuing <= 1'b0;
      fetch_waiting <= 1'b0;
      span          <= '0;
      spans_done    <= 1'b0;
    end else if (fetch_issuing) begin
      fetch_slot <= fetch_slot + 1'b1;
      if (fetch_slot == 2'd3) begin
        fetch_issuing <= 1'b0;
        span          <= span + 1'b1;
        spans_done    <= span == 5'd31;
      end
    end else if (fetch_waiting) begin
      if (last_point) begin
        fetch_waiting <= 1'b0;
      end
    end else if (flattening && !spans_done && !sub_busy) begin
      fetch_issuing <= 1'b1;
      fetch_waiting <= 1'b1;
      fetch_slot    <= '0;
      fetch_window  <= span[4:3];
    end
  end

  always_comb begin
    read_request = 1'b0;
    read_copy    = 1'b0;
    read_address = span_base + 7'(fetch_slot);
    read_tag     = {5'd0, fetch_slot};
    if (copy_issuing) begin
      read_request = 1'b1;
      read_copy    = 1'b1;
      read_address = copy_index;
      read_tag     = copy_index;
    end else if (fetch_issuing) begin
      read_request = 1'b1;
      if (fetch_slot == 2'd3) begin
        read_address = span_next;
      end
    end
  end

  // ==========================================================================
  // Subdivision and transform
  // ==========================================================================
  // The arithmetic units are clocked only during a pass and reset, because
  // a pass takes a small part of each frame.
  logic pass_clk;

  wmr_clock_gate u_pass_gate (
    .clk         (clk_core),
    .enable      (flatten_busy || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  logic                sub_valid;
  logic                sub_ready;
  logic [VERTEX_W-1:0] sub_x;
  logic [VERTEX_W-1:0] sub_y;
  logic [1:0]          sub_window;
  logic                mapped_valid;
  logic                mapped_ready;
  logic [VERTEX_W-1:0] mapped_x;
  logic [VERTEX_W-1:0] mapped_y;

  wmr_subdivide u_subdivide (
    .clk          (pass_clk),
    .scan_en      (scan_en),
    .rst_n        (core_rst_n),
    .point_write  (return_valid[2] && !return_copy[2]),
    .point_slot   (return_tag[2][1:0]),
    .point_value  (return_data),
    .start        (last_point),
    .start_window (fetch_window),
    .busy         (sub_busy),
    .out_valid    (sub_valid),
    .out_ready    (sub_ready),
    .out_x        (sub_x),
    .out_y        (sub_y),
    .out_window   (sub_window)
  );

  wmr_homography u_homography (
    .clk        (pass_clk),
    .rst_n      (core_rst_n),
    .homography (homography),
    .in_valid   (sub_valid),
    .in_ready   (sub_ready),
    .in_x       (sub_x),
    .in_y       (sub_y),
    .in_window  (sub_window),
    .out_valid  (mapped_valid),
    .out_ready  (mapped_ready),
    .out_x      (mapped_x),
    .out_y      (mapped_y)
  );

  // ==========================================================================
  // Chords
  // ==========================================================================
  // Vertex k of a window ends chord k - 1. After vertex 63 the closing chord
  // runs back to vertex 0. Record r = 64 w + 8 s + c is the vertex count
  // less one in both cases.
  logic [8:0]          vertex_count;
  logic                closing;
  logic [VERTEX_W-1:0] first_x;
  logic [VERTEX_W-1:0] first_y;
  logic [VERTEX_W-1:0] previous_x;
  logic [VERTEX_W-1:0] previous_y;
  logic                window_start;
  logic                chord_valid;
  logic                chord_ready;
  logic                mapped_take;

  assign window_start = vertex_count[5:0] == 6'd0;
  assign chord_valid  = closing || (mapped_valid && !window_start);
  assign mapped_ready = !closing && (window_start || chord_ready);
  assign mapped_take  = mapped_valid && mapped_ready;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      vertex_count <= '0;
      closing      <= 1'b0;
    end else if (pass_start) begin
      vertex_count <= '0;
      closing      <= 1'b0;
    end else if (closing) begin
      if (chord_ready) begin
        closing <= 1'b0;
      end
    end else if (mapped_take) begin
      vertex_count <= vertex_count + 1'b1;
      closing      <= vertex_count[5:0] == 6'd63;
    end
  end

  logic previous_clk;
  logic first_clk;

  wmr_clock_gate u_previous_gate (
    .clk         (clk_core),
    .enable      (mapped_take),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  wmr_clock_gate u_first_gate (
    .clk         (clk_core),
    .enable      (mapped_take && window_start),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_x <= mapped_x;
    previous_y <= mapped_y;
  end

  always_ff @(posedge first_clk) begin
    first_x <= mapped_x;
    first_y <= mapped_y;
  end

  // ==========================================================================
  // Segment setup and records
  // ==========================================================================
  logic [7:0] record_index;

  assign record_index = 8'(vertex_count - 1'b1);

  wmr_segment u_segment (
    .clk         (pass_clk),
    .scan_en     (scan_en),
    .rst_n       (core_rst_n),
    .in_valid    (chord_valid),
    .in_ready    (chord_ready),
    .in_ax       (previous_x),
    .in_ay       (previous_y),
    .in_bx       (closing ? first_x : mapped_x),
    .in_by       (closing ? first_y : mapped_y),
    .in_record   (record_index),
    .seg_write   (seg_write),
    .seg_address (seg_address),
    .seg_data    (seg_data)
  );

  // Records leave in order, so the last one ends the pass.
  assign pass_end = flattening && seg_write && seg_address == 8'hFF;

endmodule
