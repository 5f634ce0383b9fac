// ============================================================================
// wmr_sram_256x32.sv : curve memory, 256 words of 32 bits
// ============================================================================

module wmr_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        request_ce;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic [31:0] macro_rdata;

  // Request registers
  always_ff @(posedge clk) begin
    request_ce    <= ce;
    request_we    <= we;
    request_addr  <= addr;
    request_wdata <= wdata;
  end

  // Macro
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (request_ce),
    .we_in   (request_we),
    .addr_in (request_addr),
    .wd_in   (request_wdata),
    .rd_out  (macro_rdata)
  );

  // Read data register, three edges after the request
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
