  // PORTS
  // The bench that includes this file gives RESET_START, POS_READY_START,
  // SCAN_EN_START and CHAINS.
  logic clk = 1'b0;
  logic rst_n = RESET_START;
  logic apb_clk = 1'b0;
  logic apb_rst_n = RESET_START;
  logic site_valid = 1'b0;
  logic [199:0] site_data = '0;
  logic site_ready;
  logic pos_valid;
  logic [111:0] pos_data;
  logic pos_ready = POS_READY_START;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [15:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en = SCAN_EN_START;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // A new port of the design stops the compile here until it is added above.
  rbi dut (.*);
