// Test input of the engine ECO's slew repair and driver check (tests/eco):
// one inverter whose output net runs about 350 um to eight buffers, so that
// at SS both the loads' inputs and the inverter's own output are over a
// 100 ps target. Written for the project's tests.
module eco_slew_case (a, y);
  input a;
  output [7:0] y;
  wire n;
  INVx2_ASAP7_75t_L u_drv (.A(a), .Y(n));
  BUFx2_ASAP7_75t_L u_load0 (.A(n), .Y(y[0]));
  BUFx2_ASAP7_75t_L u_load1 (.A(n), .Y(y[1]));
  BUFx2_ASAP7_75t_L u_load2 (.A(n), .Y(y[2]));
  BUFx2_ASAP7_75t_L u_load3 (.A(n), .Y(y[3]));
  BUFx2_ASAP7_75t_L u_load4 (.A(n), .Y(y[4]));
  BUFx2_ASAP7_75t_L u_load5 (.A(n), .Y(y[5]));
  BUFx2_ASAP7_75t_L u_load6 (.A(n), .Y(y[6]));
  BUFx2_ASAP7_75t_L u_load7 (.A(n), .Y(y[7]));
endmodule
