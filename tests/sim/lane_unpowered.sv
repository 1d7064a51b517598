// Lane partition without power: every output unknown
module lmh_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_start,
  input  logic [12:0]  ctl_hidden,
  input  logic [10:0]  ctl_rows,
  input  logic [2:0]   ctl_lane,
  input  logic         wt_valid,
  input  logic [63:0]  wt_data,
  input  logic [7:0]   wt_scale,
  input  logic         wt_scale_valid,
  input  logic         hs_in_valid,
  input  logic [1:0]   hs_in_head,
  input  logic [7:0]   hs_in_addr,
  input  logic [127:0] hs_in_data,
  output logic         hs_out_valid,
  output logic [1:0]   hs_out_head,
  output logic [7:0]   hs_out_addr,
  output logic [127:0] hs_out_data,
  input  logic         mg_in_valid,
  input  logic         mg_in_first,
  input  logic [45:0]  mg_in_data,
  output logic         mg_out_valid,
  output logic         mg_out_first,
  output logic [45:0]  mg_out_data,
  output logic         sts_final,
  output logic         sts_nonfinite,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  assign {hs_out_valid, hs_out_head, hs_out_addr, hs_out_data} = 'x;
  assign {mg_out_valid, mg_out_first, mg_out_data} = 'x;
  assign {sts_final, sts_nonfinite, scan_out} = 'x;

endmodule
