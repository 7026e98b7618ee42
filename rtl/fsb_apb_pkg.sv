// Link-domain register numbers carried by the APB request
package fsb_apb_pkg;

  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_STATUS = 4'd1;
  localparam logic [3:0] REG_POOL_A = 4'd2;
  localparam logic [3:0] REG_POOL_B = 4'd3;
  localparam logic [3:0] REG_POOL_C = 4'd4;
  localparam logic [3:0] REG_POOL_D = 4'd5;
  localparam logic [3:0] REG_POOL_E = 4'd6;
  localparam logic [3:0] REG_CRC_ERRORS = 4'd7;
  localparam logic [3:0] REG_NAKS = 4'd8;
  localparam logic [3:0] REG_REPLAYS = 4'd9;
  localparam logic [3:0] REG_RETRAINS = 4'd10;

endpackage
