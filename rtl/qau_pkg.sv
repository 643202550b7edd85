// Shared sizes, record fields and codes of the QoS accounting unit
package qau_pkg;

  // weight lanes; set here because a hardened block takes no override
  localparam int SUBBANDS = 9;

  localparam int CHANNELS = 1024;
  localparam int RECORD_BITS = 80;
  localparam int LATENCY = 10;

  // record types
  localparam logic [2:0] TYPE_ACK = 3'd1;
  localparam logic [2:0] TYPE_TENT = 3'd2;
  localparam logic [2:0] TYPE_CSI = 3'd3;
  localparam logic [2:0] TYPE_QOS_WR = 3'd4;
  localparam logic [2:0] TYPE_QOS_RD = 3'd5;
  localparam logic [2:0] TYPE_ALLOC = 3'd1;
  localparam logic [2:0] TYPE_QOS_RSP = 3'd5;

  // common header
  localparam int TYPE_HI = 79;
  localparam int TYPE_LO = 77;
  localparam int CHANNEL_HI = 76;
  localparam int CHANNEL_LO = 67;

  // ACK and TENT
  localparam int BYTES_HI = 66;
  localparam int BYTES_LO = 47;
  localparam int BUFFERED_HI = 46;
  localparam int BUFFERED_LO = 23;
  localparam int DELAY_HI = 22;
  localparam int DELAY_LO = 7;

  // CSI
  localparam int CQI_HI = 35;
  localparam int CQI_LO = 0;

  // QOS_WR and QOS_RSP
  localparam int GBR_HI = 66;
  localparam int GBR_LO = 47;
  localparam int MBR_HI = 46;
  localparam int MBR_LO = 27;
  localparam int BUDGET_HI = 26;
  localparam int BUDGET_LO = 11;
  localparam int SHIFT_HI = 10;
  localparam int SHIFT_LO = 7;
  localparam int PRIORITY_HI = 6;
  localparam int PRIORITY_LO = 4;
  localparam int NEW_BEARER = 3;

  // ALLOC
  localparam int ALLOC_PRIORITY_HI = 66;
  localparam int ALLOC_PRIORITY_LO = 64;
  localparam int BEST_SUBBAND_HI = 63;
  localparam int BEST_SUBBAND_LO = 60;
  localparam int BEST_WEIGHT_HI = 59;
  localparam int BEST_WEIGHT_LO = 49;
  localparam int SECOND_SUBBAND_HI = 48;
  localparam int SECOND_SUBBAND_LO = 45;
  localparam int SECOND_WEIGHT_HI = 44;
  localparam int SECOND_WEIGHT_LO = 34;
  localparam int ELIGIBLE_HI = 33;
  localparam int ELIGIBLE_LO = 14;

  // field widths
  localparam int BYTES_BITS = 20;
  localparam int BUFFERED_BITS = 24;
  localparam int DELAY_BITS = 16;
  localparam int CQI_BITS = 4;
  localparam int WEIGHT_BITS = 11;
  localparam int AVG_BITS = 35;
  localparam int AVG_FRACTION = 15;
  localparam int EPOCH_BITS = 4;
  localparam int LOG_BITS = 11;
  localparam int THRESHOLD_BITS = 10;
  localparam int BOOST_BITS = 8;
  localparam int CURVE_POINTS = 8;
  localparam int CURVE_BITS = THRESHOLD_BITS + BOOST_BITS;

  // state word, 128 bits over the two macros of a bank
  localparam int STATE_BITS = 128;
  localparam int ST_AVG_LO = 0;
  localparam int ST_DEFICIT_LO = 35;
  localparam int ST_TENTATIVE_LO = 55;
  localparam int ST_CQI_LO = 75;
  localparam int ST_TAG_LO = 111;

  // QoS entry, one 128-bit word
  localparam int QOS_BITS = 128;
  localparam int QE_GBR_LO = 0;
  localparam int QE_MBR_LO = 20;
  localparam int QE_BUDGET_LO = 40;
  localparam int QE_SHIFT_LO = 56;
  localparam int QE_PRIORITY_LO = 60;

  // statistics bus
  localparam int CLASSES = 8;

  // global configuration
  localparam int GCFG_ADDR_BITS = 10;
  localparam int GCFG_DATA_BITS = 64;
  localparam int SLICES = 8;
  localparam int SERVED_BITS = 48;
  localparam int VIOLATION_BITS = 32;

  // slice core
  localparam int CHANNEL_BITS = CHANNEL_HI - CHANNEL_LO + 1;
  localparam int PAYLOAD_BITS = CHANNEL_LO;
  localparam int BANKS = 8;
  localparam int BANK_WORD_BITS = 7;
  localparam int QOS_MACROS = 4;
  localparam int QOS_WORD_BITS = 8;
  localparam int SWEEP_BITS = 8;
  localparam int ST_DEFICIT_BITS = ST_TENTATIVE_LO - ST_DEFICIT_LO;
  localparam int ST_TENTATIVE_BITS = ST_CQI_LO - ST_TENTATIVE_LO;
  localparam int ST_CQI_BITS = ST_TAG_LO - ST_CQI_LO;
  localparam int STATE_USED_BITS = ST_TAG_LO + EPOCH_BITS;
  localparam int QE_GBR_BITS = 20;
  localparam int QE_MBR_BITS = 20;
  localparam int QE_BUDGET_BITS = 16;
  localparam int QE_SHIFT_BITS = 4;
  localparam int QE_PRIORITY_BITS = 3;
  localparam int QOS_USED_BITS = QE_PRIORITY_LO + QE_PRIORITY_BITS;

  // top scan pins, four chains a slice and five of the strip
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int SCAN_PINS = 37;

endpackage
