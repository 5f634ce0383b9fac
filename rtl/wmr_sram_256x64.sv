// ============================================================================
// wmr_sram_256x64.sv : segment table memory, 256 words of 64 bits
// ============================================================================

module wmr_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;

  // Macro, driven straight from the caller's request registers
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // Read data register, two edges after the request
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
