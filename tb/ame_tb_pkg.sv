// Awka-AME testbench definitions

package ame_tb_pkg;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_COMMIT = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SEARCH = 8'h04;
  localparam logic [7:0] ADDR_RATE0 = 8'h10;
  localparam logic [7:0] ADDR_CU_COUNT = 8'h20;
  localparam logic [7:0] ADDR_CU_CYCLES = 8'h21;
  localparam logic [7:0] ADDR_CAND_COUNT = 8'h22;
  localparam logic [7:0] ADDR_CAND_CYCLES = 8'h23;
  localparam logic [7:0] ADDR_CAND_SUBBLOCKS = 8'h24;

  localparam logic [31:0] ID_VALUE = 32'h414D4501;
  localparam logic [31:0] SEARCH_DEFAULT = 32'h0000_3312;
  localparam logic [31:0] SEARCH_FIELDS = 32'h0000_3377;
  localparam logic [31:0] RATE_FIELDS = 32'h0000_FFFF;

  localparam int STATUS_COMMIT = 0;
  localparam int STATUS_CONFIGURED = 1;
  localparam int STATUS_RUNNING = 2;

  // case storage, per slot
  localparam int MAX_CUS = 20;
  localparam int WINDOW_BEATS = 2048;
  localparam int MAX_CU_BEATS = 129;
  localparam int SLOT_REF = MAX_CUS * WINDOW_BEATS;
  localparam int SLOT_CU = MAX_CUS * MAX_CU_BEATS;
  localparam int SLOT_RES = 2 * MAX_CUS;
  localparam int SLOT_META = 2 + 3 * MAX_CUS;
  localparam int SLOT_CONFIG = 64;

  // A stream item is a run of beats of one window or one CU. The sequence
  // number written into its first beat may differ from the case's own.
  typedef struct {
    int slot;
    int cu;
    int seq;
    int first;
    int count;
    bit timed;
  } item_t;

  typedef struct {
    int slot;
    int cu;
    int seq;
  } expect_t;

  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    bit check;
    logic [31:0] expected;
    logic [31:0] mask;
    string context_text;
  } reg_command_t;

  int error_count = 0;
  string first_error = "";

  // Report a failed check. Verilator stops at the first $error, so the
  // reason is printed ahead of it.
  function automatic int report(input string message);
    /*verilator no_inline_task*/
    $display("[%0.3f ns] BENCH FAIL: %s", $realtime, message);
    $error("%s", message);
    return 1;
  endfunction

  task automatic fail(input string message);
    if (error_count == 0)
      first_error = message;
    error_count += report(message);
  endtask

  function automatic logic is_default_register(input logic [7:0] address);
    return address == ADDR_SEARCH || (address >= ADDR_RATE0 && address <= ADDR_RATE0 + 8'd15);
  endfunction

  function automatic logic [31:0] register_default(input logic [7:0] address);
    if (address == ADDR_SEARCH)
      return SEARCH_DEFAULT;
    if (address >= ADDR_RATE0 && address <= ADDR_RATE0 + 8'd15)
      return 32'(8 * (address - ADDR_RATE0));
    if (address == ADDR_ID)
      return ID_VALUE;
    return 32'h0;
  endfunction

  function automatic logic [31:0] register_fields(input logic [7:0] address);
    if (address == ADDR_SEARCH)
      return SEARCH_FIELDS;
    return RATE_FIELDS;
  endfunction

  function automatic logic is_listed(input logic [7:0] address);
    return address <= ADDR_STATUS || address == ADDR_SEARCH || (address >= ADDR_RATE0 && address <= ADDR_CAND_SUBBLOCKS);
  endfunction

  function automatic string register_name(input logic [7:0] address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_COMMIT: return "COMMIT";
      ADDR_STATUS: return "STATUS";
      ADDR_SEARCH: return "SEARCH";
      ADDR_CU_COUNT: return "CU_COUNT";
      ADDR_CU_CYCLES: return "CU_CYCLES";
      ADDR_CAND_COUNT: return "CAND_COUNT";
      ADDR_CAND_CYCLES: return "CAND_CYCLES";
      ADDR_CAND_SUBBLOCKS: return "CAND_SUBBLOCKS";
      default: begin
        if (address >= ADDR_RATE0 && address <= ADDR_RATE0 + 8'd15)
          return $sformatf("RATE%0d", address - ADDR_RATE0);
        return $sformatf("address 0x%02h", address);
      end
    endcase
  endfunction

  // Spare bits that the block must ignore. Reference lane 0 keeps its
  // framing mark, and window_seq only on the first beat of a window.
  function automatic logic [127:0] ref_spare_bits(input bit first_beat);
    logic [127:0] mask;
    for (int lane = 0; lane < 8; lane++)
      mask[16 * lane +: 16] = 16'hFC03;
    mask[15:0] = first_beat ? 16'h0403 : 16'h7C03;
    return mask;
  endfunction

  function automatic logic [127:0] cu_spare_bits(input bit header);
    logic [127:0] mask;
    mask = '0;
    if (header) begin
      mask[120:112] = '1;
      mask[79:56] = '1;
    end else begin
      for (int lane = 0; lane < 8; lane++)
        mask[16 * lane +: 16] = 16'hFC03;
      mask[127] = 1'b0;
    end
    return mask;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic longint signed_field(input logic [63:0] value, input int low, input int width);
    longint result;
    result = longint'((value >> low) & ((64'd1 << width) - 1));
    if (result >= (64'sd1 <<< (width - 1)))
      result -= (64'sd1 <<< width);
    return result;
  endfunction

  function automatic string describe_result(input logic [63:0] beat);
    if (beat[63] == 1'b0)
      return $sformatf("vectors seq %0d v0 (%0d, %0d) v1 (%0d, %0d)", beat[62:59],
                       signed_field(beat, 42, 14), signed_field(beat, 28, 14),
                       signed_field(beat, 14, 14), signed_field(beat, 0, 14));
    return $sformatf("cost seq %0d pos (%0d, %0d) cost %0d", beat[62:59], beat[51:36], beat[35:20], beat[19:0]);
  endfunction

endpackage
