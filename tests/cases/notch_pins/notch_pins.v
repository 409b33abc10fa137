// Input ports through one buffer each to output ports on the bottom edge
module notch_pins (
  input  notch_flow,
  input  notch_long,
  input  notch_wide,
  input  notch_inset,
  input  notch_clear,
  input  notch_m7,
  input  top_flow,
  output out_notch_flow,
  output out_notch_long,
  output out_notch_wide,
  output out_notch_inset,
  output out_notch_clear,
  output out_notch_m7,
  output out_top_flow
);
  BUFx2_ASAP7_75t_R u_notch_flow (.A(notch_flow), .Y(out_notch_flow));
  BUFx2_ASAP7_75t_R u_notch_long (.A(notch_long), .Y(out_notch_long));
  BUFx2_ASAP7_75t_R u_notch_wide (.A(notch_wide), .Y(out_notch_wide));
  BUFx2_ASAP7_75t_R u_notch_inset (.A(notch_inset), .Y(out_notch_inset));
  BUFx2_ASAP7_75t_R u_notch_clear (.A(notch_clear), .Y(out_notch_clear));
  BUFx2_ASAP7_75t_R u_notch_m7 (.A(notch_m7), .Y(out_notch_m7));
  BUFx2_ASAP7_75t_R u_top_flow (.A(top_flow), .Y(out_top_flow));
endmodule
