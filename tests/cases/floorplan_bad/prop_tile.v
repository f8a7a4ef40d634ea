// Small tile netlist for the floorplan check's rejection case

module prop_tile (clk, rst, scan_en, test_mode, in_valid, out_valid, inj_valid, inj_ready, scan_in, scan_out);
  input clk;
  input rst;
  input scan_en;
  input test_mode;
  input in_valid;
  output out_valid;
  input inj_valid;
  output inj_ready;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire [63:0] read_data;

  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(in_valid), .QN(out_valid));
  DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk), .D(inj_valid), .QN(inj_ready));
  TIELOx1_ASAP7_75t_R scan_tie0 (.L(scan_out[0]));
  TIELOx1_ASAP7_75t_R scan_tie1 (.L(scan_out[1]));
  TIELOx1_ASAP7_75t_R scan_tie2 (.L(scan_out[2]));
  TIELOx1_ASAP7_75t_R scan_tie3 (.L(scan_out[3]));
  fakeregfile_128x64 window_ram (.wclk(clk), .rclk(clk), .wen_in(in_valid), .ren_in(inj_valid), .rdata_out(read_data));
  fakeregfile_128x64 center_ram (.wclk(clk), .rclk(clk), .wen_in(in_valid), .ren_in(inj_valid));
endmodule
