// ============================================================================
// wmr_tb_pkg.sv : testbench command types and case-file parsing
// ============================================================================

package wmr_tb_pkg;

  // --------------------------------------------------------------------------
  // Figures of the specification
  // --------------------------------------------------------------------------
  localparam int LATENCY_CYCLES  = 51;
  localparam int CORE_RESET_MIN  = 32;          // clk_core cycles
  localparam int CFG_RESET_MIN   = 4;           // clk_cfg cycles
  localparam logic [31:0] ID_VALUE = 32'h574D5201;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CONFIG      = 16'h0001;
  localparam logic [15:0] REG_CONTROL     = 16'h0002;
  localparam logic [15:0] REG_FRAME_LINES = 16'h0003;
  localparam logic [15:0] REG_COMMIT      = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0005;
  localparam logic [15:0] REG_DROP_COUNT  = 16'h0006;
  localparam logic [15:0] REG_REACH       = 16'h0010;
  localparam logic [15:0] REG_HOMOGRAPHY  = 16'h0020;
  localparam logic [15:0] REG_POINT       = 16'h0100;
  localparam logic [15:0] REG_CURVE       = 16'h1000;

  // --------------------------------------------------------------------------
  // Commands of both streams
  // --------------------------------------------------------------------------
  // Kinds are the case file's letters, plus those that only the bench's own
  // directed sequences use: B and U (lines until a register mark, with
  // alphas held to the command's value or unchecked), F (directed frames
  // until a register mark), K (a line whose alphas all equal the command's
  // value) and R (reset).
  typedef struct packed {
    logic [7:0]  kind;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [47:0] alpha;
  } command_t;

  typedef struct packed {
    logic [31:0] count;
    logic [47:0] alpha;
  } expect_t;

  // --------------------------------------------------------------------------
  // Text helpers
  // --------------------------------------------------------------------------
  function automatic bit is_space(byte ch);
    return ch == " " || ch == "\t" || ch == "\r" || ch == "\n";
  endfunction

  function automatic void split_words(input string line, output string words[$]);
    string word;
    words = {};
    word  = "";
    for (int i = 0; i < line.len(); i++) begin
      byte ch;
      ch = line.getc(i);
      if (ch == "#") break;
      if (is_space(ch)) begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(ch)};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic bit parse_hex(input string word, output logic [63:0] value);
    value = '0;
    if (word.len() == 0 || word.len() > 16) return 1'b0;
    for (int i = 0; i < word.len(); i++) begin
      byte ch;
      logic [3:0] digit;
      ch = word.getc(i);
      if (ch >= "0" && ch <= "9") digit = 4'(ch - "0");
      else if (ch >= "a" && ch <= "f") digit = 4'(ch - "a" + 10);
      else if (ch >= "A" && ch <= "F") digit = 4'(ch - "A" + 10);
      else return 1'b0;
      value = {value[59:0], digit};
    end
    return 1'b1;
  endfunction

endpackage
