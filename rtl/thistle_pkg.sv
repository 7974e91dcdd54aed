package thistle_pkg;

  // request opcodes
  localparam logic [3:0] OP_RDS = 4'd0;
  localparam logic [3:0] OP_RDO = 4'd1;
  localparam logic [3:0] OP_UPG = 4'd2;
  localparam logic [3:0] OP_WBE = 4'd3;
  localparam logic [3:0] OP_EVC = 4'd4;
  localparam logic [3:0] OP_NCR = 4'd5;
  localparam logic [3:0] OP_WRI = 4'd6;

  // response result codes
  localparam logic [3:0] RES_DATA_SHARED = 4'd0;
  localparam logic [3:0] RES_DATA_EXCL   = 4'd1;
  localparam logic [3:0] RES_DATA_MOD    = 4'd2;
  localparam logic [3:0] RES_DATA_OWNER  = 4'd3;
  localparam logic [3:0] RES_DATA_AFTER  = 4'd4;
  localparam logic [3:0] RES_UPGRADE     = 4'd5;
  localparam logic [3:0] RES_WB_OK       = 4'd6;
  localparam logic [3:0] RES_EVICT_OK    = 4'd7;
  localparam logic [3:0] RES_NC_DATA     = 4'd8;
  localparam logic [3:0] RES_WRITE_OK    = 4'd9;
  localparam logic [3:0] RES_RETRY       = 4'd14;
  localparam logic [3:0] RES_ERROR       = 4'd15;

  // entry states
  localparam logic [2:0] ST_I  = 3'd0;
  localparam logic [2:0] ST_EC = 3'd1;
  localparam logic [2:0] ST_SC = 3'd2;
  localparam logic [2:0] ST_EM = 3'd3;
  localparam logic [2:0] ST_SM = 3'd4;

  // entry formats
  localparam logic [1:0] FMT_POINTERS = 2'd0;
  localparam logic [1:0] FMT_SPILLED  = 2'd1;
  localparam logic [1:0] FMT_COARSE   = 2'd2;

  // multicast kinds
  localparam logic [1:0] KIND_INVALIDATE     = 2'd0;
  localparam logic [1:0] KIND_INVALIDATE_WB  = 2'd1;
  localparam logic [1:0] KIND_FORWARD_SHARED = 2'd2;
  localparam logic [1:0] KIND_FORWARD_WB     = 2'd3;

  // request fields
  localparam int REQ_OPCODE_LSB = 0;
  localparam int REQ_NODE_LSB   = 4;
  localparam int REQ_TAG_LSB    = 12;
  localparam int REQ_LINE_LSB   = 28;
  localparam int REQ_PARITY_LSB = 68;

  // entry word fields
  localparam int ENTRY_TAG_LSB     = 0;
  localparam int ENTRY_STATE_LSB   = 26;
  localparam int ENTRY_FORMAT_LSB  = 29;
  localparam int ENTRY_PAYLOAD_LSB = 31;
  localparam int ENTRY_PARITY_BIT  = 63;

  // sizes
  localparam int NODES      = 256;
  localparam int BANKS      = 4;
  localparam int WAYS       = 4;
  localparam int SETS       = 256;
  localparam int POOL_SIZE  = 256;
  localparam int LINE_BITS  = 40;
  localparam int WB_SLOTS   = 6;

endpackage
