package loss_processor_pkg;

  localparam int PADS = 4;
  localparam int SAMPLE_BITS = 10;
  localparam int AMPLITUDE_BITS = 12;
  localparam int TAP_BITS = 10;
  localparam int TAPS = 15;
  localparam int SLOT_BITS = 11;
  localparam int TURN_BITS = 9;
  localparam int CLASS_BITS = 2;
  localparam int LIMIT_BITS = 24;
  localparam int RECORD_BITS = 64;
  localparam int BANK_ADDR_BITS = 9;
  localparam int QUEUE_DEPTH = 8;

  // register map, word addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h001;
  localparam logic [11:0] REG_PERMIT_ARM = 12'h002;
  localparam logic [11:0] REG_FRAME_TURNS = 12'h003;
  localparam logic [11:0] REG_GAP_FIRST = 12'h004;
  localparam logic [11:0] REG_GAP_LAST = 12'h005;
  localparam logic [11:0] REG_CLASS_THRESHOLD_1 = 12'h006;
  localparam logic [11:0] REG_CLASS_THRESHOLD_2 = 12'h007;
  localparam logic [11:0] REG_CLASS_THRESHOLD_3 = 12'h008;
  localparam logic [11:0] REG_GAP_LIMIT_TURN = 12'h009;
  localparam logic [11:0] REG_GAP_LIMIT_WINDOW = 12'h00A;
  localparam logic [11:0] REG_INJ_LIMIT_TURN = 12'h00B;
  localparam logic [11:0] REG_INJ_LIMIT_WINDOW = 12'h00C;
  localparam logic [11:0] REG_PERMIT_PAD_MASK = 12'h00D;
  localparam logic [11:0] REG_MARKER_ERRORS = 12'h010;
  localparam logic [11:0] REG_OVERRUN_COUNT = 12'h011;
  localparam logic [11:0] REG_FRAME_NUMBER = 12'h012;
  localparam logic [11:0] REG_QUEUE_OVERFLOWS = 12'h013;

  // pad blocks at 0x100 + 0x20 * pad
  localparam logic [11:0] REG_PAD_BASE = 12'h100;
  localparam logic [4:0] PAD_HIT_THRESHOLD = 5'h00;
  localparam logic [4:0] PAD_SAMPLE_OFFSET = 5'h01;
  localparam logic [4:0] PAD_BASELINE = 5'h02;
  localparam logic [4:0] PAD_HIT_COUNT = 5'h03;
  localparam logic [4:0] PAD_TEMPLATE_BASE = 5'h10;

  localparam logic [31:0] ID_VALUE = 32'h424C_4D01;

  localparam logic [7:0] FRAME_HEADER_MARK = 8'hA5;

endpackage
