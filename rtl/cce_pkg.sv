package cce_pkg;

  // line pool
  localparam int NUM_BANKS_MAX = 9;
  localparam int ROW_BITS = 7;
  localparam int ROWS = 128;
  localparam int LINE_BITS = 16;

  // flit and slot layout
  localparam int FLIT_BITS = 528;
  localparam int SLOT_BITS = 128;
  localparam int SLOTS = 4;
  localparam int CREDIT_BITS = 16;

  localparam int SLOT_VALID = 127;
  localparam int SLOT_CHAN_HI = 126;
  localparam int SLOT_CHAN_LO = 125;
  localparam int SLOT_OP_HI = 124;
  localparam int SLOT_OP_LO = 120;
  localparam int SLOT_TAG_HI = 119;
  localparam int SLOT_TAG_LO = 112;
  localparam int SLOT_LINE_HI = 111;
  localparam int SLOT_LINE_LO = 96;
  localparam int SLOT_DATA_HI = 63;
  localparam int SLOT_DATA_LO = 0;

  // channels
  localparam logic [1:0] CH_D2H = 2'd0;
  localparam logic [1:0] CH_H2D = 2'd1;
  localparam logic [1:0] CH_M2S = 2'd2;
  localparam logic [1:0] CH_S2M = 2'd3;

  // D2H opcodes
  localparam logic [4:0] OP_RD_SHARED = 5'h01;
  localparam logic [4:0] OP_RD_OWN = 5'h02;
  localparam logic [4:0] OP_CLEAN_EVICT = 5'h03;
  localparam logic [4:0] OP_DIRTY_EVICT = 5'h04;
  localparam logic [4:0] OP_RSP_I_HIT_I = 5'h08;
  localparam logic [4:0] OP_RSP_I_HIT_SE = 5'h09;
  localparam logic [4:0] OP_RSP_S_HIT_SE = 5'h0A;
  localparam logic [4:0] OP_RSP_I_FWD_M = 5'h0B;

  // H2D opcodes
  localparam logic [4:0] OP_SNP_INV = 5'h01;
  localparam logic [4:0] OP_SNP_DATA = 5'h02;
  localparam logic [4:0] OP_GO_S = 5'h08;
  localparam logic [4:0] OP_GO_E = 5'h09;
  localparam logic [4:0] OP_GO_I = 5'h0A;

  // M2S opcodes
  localparam logic [4:0] OP_MEM_RD_S = 5'h01;
  localparam logic [4:0] OP_MEM_RD_A = 5'h02;
  localparam logic [4:0] OP_MEM_WR = 5'h03;
  localparam logic [4:0] OP_MEM_INV = 5'h04;

  // S2M opcodes
  localparam logic [4:0] OP_CMP = 5'h01;
  localparam logic [4:0] OP_MEM_DATA = 5'h02;

  // internal opcodes, channel field 2'b00 with bit 4 set; never on a port
  localparam logic [4:0] OP_INT_SNOOP_ISSUE = 5'h18;
  localparam logic [4:0] OP_INT_TIMEOUT = 5'h19;

  // device cache state
  localparam logic [1:0] DEV_I = 2'd0;
  localparam logic [1:0] DEV_S = 2'd1;
  localparam logic [1:0] DEV_E = 2'd2;
  localparam logic [1:0] DEV_M = 2'd3;

  // host copy of a device-attached line
  localparam logic [1:0] HOST_I = 2'd0;
  localparam logic [1:0] HOST_S = 2'd1;
  localparam logic [1:0] HOST_A = 2'd2;

  // directory entry
  localparam int DIR_DEV_LO = 0;
  localparam int DIR_HOST_LO = 2;
  localparam int DIR_SNOOP_OPEN = 4;
  localparam int DIR_SNOOP_TAG_LO = 5;
  localparam int DIR_GRANT_PENDING = 13;
  localparam int DIR_GRANT_OP_LO = 14;
  localparam int DIR_GRANT_TAG_LO = 16;
  localparam int DIR_SIG_LO = 32;

  // held-line mark
  localparam logic [1:0] HELD_NONE = 2'd0;
  localparam logic [1:0] HELD_SHARED = 2'd1;
  localparam logic [1:0] HELD_OWNED = 2'd2;

  // verdict classes
  localparam logic [1:0] VIOL_ILLEGAL = 2'd0;
  localparam logic [1:0] VIOL_STALE = 2'd1;
  localparam logic [1:0] VIOL_LOST = 2'd2;
  localparam logic [1:0] VIOL_POOL = 2'd3;

  // credits, buffers and limits
  localparam int RX_BUFFER_SLOTS = 48;
  localparam int RX_CACHE_CREDITS = 32;
  localparam int RX_MEMORY_CREDITS = 16;
  localparam int RESP_QUEUE_DEPTH = 64;
  localparam int PEER_OPEN_LIMIT = 48;
  localparam int SNOOP_ISSUE_LIMIT = 16;
  localparam int BANK_QUEUE_DEPTH = 6;
  localparam int BANK_QUEUE_PORTS = 3;
  localparam int TAGS = 256;

  // compact response word from a bank to the response queue
  localparam int RESP_BITS = 63;
  localparam int RESP_SIG_LO = 0;
  localparam int RESP_LINE_LO = 32;
  localparam int RESP_TAG_LO = 48;
  localparam int RESP_OP_LO = 56;
  localparam int RESP_CHAN_LO = 61;

  // E2 message kinds, decode to crossbar
  localparam logic [1:0] E2_REQUEST = 2'd0;
  localparam logic [1:0] E2_LOOKUP = 2'd1;
  localparam logic [1:0] E2_VERDICT = 2'd2;
  localparam logic [1:0] E2_TIMEOUT = 2'd3;

  // bank message, crossbar to directory bank
  localparam int MSG_BITS = 73;
  localparam int MSG_KIND_LO = 0;
  localparam int MSG_CLASS_LO = 3;
  localparam int MSG_CHAN_LO = 5;
  localparam int MSG_OP_LO = 7;
  localparam int MSG_TAG_LO = 12;
  localparam int MSG_LINE_LO = 20;
  localparam int MSG_ROW_LO = MSG_LINE_LO + 4;
  localparam int MSG_SIG_LO = 34;
  localparam int MSG_REQ_OP_LO = 66;
  localparam int MSG_REQ_CHAN_LO = 71;

  localparam logic [2:0] KIND_REQUEST = 3'd0;
  localparam logic [2:0] KIND_COMPLETION = 3'd1;
  localparam logic [2:0] KIND_TIMEOUT = 3'd2;
  localparam logic [2:0] KIND_SNOOP_ISSUE = 3'd3;
  localparam logic [2:0] KIND_VERDICT = 3'd4;

  // transaction table entry
  localparam int ENTRY_LINE_LO = 0;
  localparam int ENTRY_OP_LO = 16;
  localparam int ENTRY_CHAN_LO = 21;
  localparam int ENTRY_SIG_LO = 23;

  // data signature
  function automatic logic [31:0] signature(input logic [63:0] data);
    signature = data[63:32] ^ data[31:0];
  endfunction

endpackage
