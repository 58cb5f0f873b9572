// Pamir-CLU shared constants
package clu_pkg;

  // sizing
  parameter int SEED_LANES = 3;
  parameter int CONTEXTS = 4;

  // largest weight and the lanes' sum
  parameter int WEIGHT_MAX = 254;
  parameter int WEIGHT_SUM_BITS = $clog2(SEED_LANES * WEIGHT_MAX + 1);

  // segment
  parameter int ROWS = 48;
  parameter int COLS = 80;
  parameter int PADS = ROWS * COLS;
  parameter int FIRST_REGISTER = 3840;

  // configuration registers
  parameter logic [7:0] REG_THRESHOLD = 8'd0;
  parameter logic [7:0] REG_SIZE_LIMIT = 8'd1;
  parameter logic [7:0] REG_CHARGE_LIMIT = 8'd2;
  parameter logic [7:0] REG_STATUS_REQUEST = 8'd3;
  parameter logic [7:0] REG_BIST_START = 8'd4;
  parameter logic [7:0] REG_ERROR_CLEAR = 8'd5;
  parameter logic [7:0] REG_MIN_CHARGE = 8'd6;
  parameter logic [11:0] BIST_START_ADDRESS = 12'd3844;

  // reset values of the configuration registers
  parameter logic [11:0] THRESHOLD_RESET = 12'd1;
  parameter logic [7:0] SIZE_LIMIT_RESET = 8'd32;
  parameter logic [11:0] CHARGE_LIMIT_RESET = 12'd4095;
  parameter logic [11:0] MIN_CHARGE_RESET = 12'd0;

  // cluster queue entry types
  parameter logic [2:0] CQ_CLUSTER = 3'd0;
  parameter logic [2:0] CQ_START = 3'd1;
  parameter logic [2:0] CQ_END = 3'd2;
  parameter logic [2:0] CQ_STATUS = 3'd3;
  parameter logic [2:0] CQ_BIST = 3'd4;

  // record stream types
  parameter logic [2:0] PH_PHOTON = 3'd0;
  parameter logic [2:0] PH_START = 3'd1;
  parameter logic [2:0] PH_END = 3'd2;
  parameter logic [2:0] PH_STATUS = 3'd3;
  parameter logic [2:0] PH_BIST = 3'd4;

  // photon kinds
  parameter logic [1:0] KIND_SINGLE = 2'b00;
  parameter logic [1:0] KIND_SPLIT = 2'b01;
  parameter logic [1:0] KIND_MIP = 2'b10;

  // record word types
  parameter logic [3:0] WORD_HEADER = 4'b0001;
  parameter logic [3:0] WORD_STATUS = 4'b0010;

  // statistics entry fields
  parameter int ST_COUNT_LSB = 0;
  parameter int ST_CHARGE_LSB = 8;
  parameter int ST_RMIN_LSB = 28;
  parameter int ST_RMAX_LSB = 34;
  parameter int ST_CMIN_LSB = 40;
  parameter int ST_CMAX_LSB = 47;
  parameter int ST_MAXIMA_LSB = 54;
  parameter int ST_OVERFLOW_BIT = 62;

  // frame word fields
  parameter int FW_CHARGE_LSB = 0;
  parameter int FW_MAXIMA_LSB = 12;
  parameter int FW_LABEL_LSB = 20;
  parameter int FW_TAG_LSB = 28;
  parameter logic [31:0] FRAME_CLEAR_WORD = 32'hE000_0000;

  // maxima entry fields
  parameter int MX_CHARGE_LSB = 0;
  parameter int MX_ADDRESS_LSB = 12;
  parameter int MX_LIVE_BIT = 31;

  // pad-response table, index in quarter pads
  function automatic logic [7:0] pad_response(input logic [3:0] distance);
    case (distance)
      4'd0: pad_response = 8'd255;
      4'd1: pad_response = 8'd239;
      4'd2: pad_response = 8'd198;
      4'd3: pad_response = 8'd144;
      4'd4: pad_response = 8'd92;
      4'd5: pad_response = 8'd52;
      4'd6: pad_response = 8'd26;
      default: pad_response = 8'd16;
    endcase
  endfunction

endpackage
