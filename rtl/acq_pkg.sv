package acq_pkg;

  // sizing
  localparam int BINS = 8;

  // known header, symbol m in bits [2m+1:2m]: 0 = 1, 1 = j, 2 = -1, 3 = -j
  localparam logic [127:0] HEADER = 128'h3d9c2ee15afbd02461e44c4313c12036;

  // ring and identification
  localparam logic [7:0] NODE_ID = 8'h41;
  localparam logic [31:0] ID_VALUE = 32'h6A1C_0100;

  // samples from the window's last sample to the handoff seed
  localparam int HANDOFF_SEED_DELAY = 64;

  // predictor commands
  localparam logic [2:0] CMD_INIT = 3'd0;
  localparam logic [2:0] CMD_UPDATE = 3'd1;
  localparam logic [2:0] CMD_COAST = 3'd2;
  localparam logic [2:0] CMD_PREDICT = 3'd3;
  localparam logic [2:0] CMD_HANDOFF = 3'd4;
  localparam logic [2:0] CMD_FINISH = 3'd5;

endpackage
