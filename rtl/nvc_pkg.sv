package nvc_pkg;

  // sizing
  localparam int MAC_LANES = 32;
  localparam int PORT_LANES = 16;
  localparam int PORTS = MAC_LANES / PORT_LANES;
  localparam int BANKS = 16;
  localparam int SCAN_CHAINS = 24;

  // weight image and load stream
  localparam int IMAGE_WORDS = 4096;
  localparam int LOAD_WORDS = 4352;
  localparam int FRAME_WORDS = 5;
  localparam int FEATURES = 20;
  localparam int HISTORY_COLUMNS = 60;
  localparam logic [7:0] ZERO_CODE = 8'd128;

  // word kinds on the port read register
  typedef enum logic [2:0] {
    KIND_NONE  = 3'd0,
    KIND_INDEX = 3'd1,
    KIND_BIAS0 = 3'd2,
    KIND_BIAS1 = 3'd3,
    KIND_BLOCK = 3'd4
  } kind_t;

  // operand sources
  typedef enum logic [2:0] {
    SRC_FEAT = 3'd0,
    SRC_CUR  = 3'd1,
    SRC_FREE = 3'd2,
    SRC_EMB  = 3'd3,
    SRC_GRUB = 3'd4
  } source_t;

  // dump operations of the gate units
  typedef enum logic [3:0] {
    OP_A_NREC = 4'd0,
    OP_A_R    = 4'd1,
    OP_A_NIN  = 4'd2,
    OP_A_Z    = 4'd3,
    OP_B_NREC = 4'd4,
    OP_B_R    = 4'd5,
    OP_B_NIN  = 4'd6,
    OP_B_Z    = 4'd7,
    OP_CONV   = 4'd8,
    OP_FRAME  = 4'd9,
    OP_LOGIT  = 4'd10
  } op_t;

  // layers
  typedef enum logic [2:0] {
    LAYER_CONV = 3'd0,
    LAYER_CFC  = 3'd1,
    LAYER_GRUA = 3'd2,
    LAYER_GRUB = 3'd3,
    LAYER_DFC  = 3'd4
  } layer_t;

  // register numbers
  localparam logic [9:0] REG_ID           = 10'h000;
  localparam logic [9:0] REG_CTRL         = 10'h001;
  localparam logic [9:0] REG_STATUS       = 10'h002;
  localparam logic [9:0] REG_FRAME_LEN    = 10'h003;
  localparam logic [9:0] REG_NUM_SAMPLES  = 10'h004;
  localparam logic [9:0] REG_SEED         = 10'h005;
  localparam logic [9:0] REG_SCALE        = 10'h006;
  localparam logic [9:0] REG_SAMPLE_COUNT = 10'h007;
  localparam logic [9:0] REG_LOAD_COUNT   = 10'h008;
  localparam logic [9:0] REG_LAST_CODE    = 10'h009;
  localparam logic [9:0] REG_BASE_FIRST   = 10'h010;
  localparam logic [9:0] REG_HB_FIRST     = 10'h020;
  localparam logic [31:0] BLOCK_ID        = 32'h4E56_4303;
  localparam logic [31:0] BLOCK_ID_1_2    = 32'h4E56_4302;

endpackage
