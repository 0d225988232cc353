`timescale 1ns/1ps

package xbar_tb_pkg;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SCRUB_INTERVAL = 12'h008;
  localparam logic [11:0] REG_FAULT_MAP = 12'h00C;
  localparam logic [11:0] REG_ERR_INJECT = 12'h010;
  localparam logic [11:0] REG_SCRUB_CORRECTED = 12'h180;
  localparam logic [11:0] REG_SCRUB_UNCORRECTABLE = 12'h184;

  localparam logic [31:0] ID_VALUE = 32'h5842_0001;
  localparam logic [31:0] SCRUB_INTERVAL_DEFAULT = 32'd256;

  // slice counters
  localparam int CNT_CORRECTED = 0;
  localparam int CNT_UNCORRECTABLE = 1;
  localparam int CNT_VOTE = 2;
  localparam int CNT_RESYNC = 3;
  localparam int CNT_ROUTE_MISS = 4;
  localparam int CNT_PARITY = 5;
  localparam int CNT_OVERFLOW = 6;
  localparam int CNT_DISCARD = 7;
  localparam int COUNTERS = 8;

  // injection kinds
  localparam int KIND_VOQ = 0;
  localparam int KIND_CROSSPOINT = 1;
  localparam int KIND_ARBITER = 2;
  localparam int KIND_DROP_CREDIT = 3;
  localparam int KIND_EXTRA_CREDIT = 4;
  localparam int KIND_REPORT = 5;
  localparam int KIND_STATION = 6;
  localparam int KIND_COUNTER_UPSET = 7;

  // word flags
  localparam int BIT_END = 32;
  localparam int BIT_ERROR = 33;
  localparam logic [35:0] FAULT_END_WORD = {4'b0011, 32'h0};

  // scoreboard packet modes
  localparam int MODE_OPTIONAL = 1;
  localparam int MODE_CUT_ZERO = 2;
  localparam int MODE_CUT_ANY = 4;
  localparam int MODE_CUT_KEEP = 8;

  // scoreboard packet states
  localparam int STATE_WAITING = 0;
  localparam int STATE_LEAVING = 1;
  localparam int STATE_WHOLE = 2;
  localparam int STATE_CUT = 3;
  localparam int STATE_LOST = 4;

  localparam int ROUTE_ENTRIES = 256;

  // Backdoor on the stored queue entries, served by xbar_sram_backdoor inside every queue macro. The bench names
  // a pair, an address, the entry that it expects there and a bit of macro b, then steps upset_serial. The
  // probe of macro a counts a match of the data bits, and that of macro b inverts its bit when bits 44:32 match.
  int          upset_serial = 0;
  int          upset_pair = 0;
  int          upset_address = 0;
  int          upset_bit = 0;
  logic [44:0] upset_entry = '0;
  int          upset_matched = 0;
  int          upset_flipped = 0;

  // credit loop, report path and report round trip of the specification, and the scrubber's sweep
  localparam int CREDIT_LOOP = 8;
  localparam int REPORT_PATH = 2;
  localparam int REPORT_RTT = 7;
  localparam int SCRUB_SWEEP = 2048;

  // bounded preference: passes of one crosspoint, packets waited for
  localparam int PASS_BOUND = 8;
  localparam int WAIT_BOUND = 11;

  function automatic logic [11:0] counter_address(int slice, int counter);
    return 12'h100 + 12'(32 * slice) + 12'(4 * counter);
  endfunction

  function automatic logic [11:0] peak_address(int slice);
    return 12'h1C0 + 12'(4 * slice);
  endfunction

  function automatic logic [11:0] route_address(int entry);
    return 12'h400 + 12'(4 * entry);
  endfunction

  function automatic logic [31:0] inject_value(int kind, int source, int dest, int copy,
                                               int bit_a, int bit_b, bit double_error);
    return {1'b1, 3'(kind), 2'(source), 2'(dest), 2'(copy), 9'b0, double_error, 6'(bit_b), 6'(bit_a)};
  endfunction

  // a credit counter after one bit is inverted, taken as the narrowest two's complement from -RTT to XP_DEPTH
  function automatic int upset_credit(int credit, int depth, int bit_index);
    int width;
    int value;
    width = 1;
    while ((1 << (width - 1)) - 1 < depth || (1 << (width - 1)) < REPORT_RTT) begin
      width++;
    end
    value = (credit ^ (1 << bit_index)) & ((1 << width) - 1);
    return (value >= (1 << (width - 1))) ? value - (1 << width) : value;
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      CNT_CORRECTED: return "CORRECTED";
      CNT_UNCORRECTABLE: return "UNCORRECTABLE";
      CNT_VOTE: return "VOTE";
      CNT_RESYNC: return "RESYNC";
      CNT_ROUTE_MISS: return "ROUTE_MISS";
      CNT_PARITY: return "PARITY";
      CNT_OVERFLOW: return "OVERFLOW";
      default: return "DISCARD";
    endcase
  endfunction

  // the 34 counters in register order: eight per slice, then the two scrubber counters
  localparam int ALL_COUNTERS = 4 * COUNTERS + 2;

  function automatic logic [11:0] any_counter_address(int index);
    if (index < 4 * COUNTERS) begin
      return counter_address(index / COUNTERS, index % COUNTERS);
    end
    return (index == 4 * COUNTERS) ? REG_SCRUB_CORRECTED : REG_SCRUB_UNCORRECTABLE;
  endfunction

  function automatic string any_counter_name(int index);
    if (index < 4 * COUNTERS) begin
      return $sformatf("slice %0d %s", index / COUNTERS, counter_name(index % COUNTERS));
    end
    return (index == 4 * COUNTERS) ? "SCRUB_CORRECTED" : "SCRUB_UNCORRECTABLE";
  endfunction

endpackage
