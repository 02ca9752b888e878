// Configuration's guard stays at 1 while a SET_QUEUE write-back is outstanding at any port.
module eco_guard_hold (
  input  [7:0] op_busy_n,
  input  [7:0] op_set_queue_n,
  input  [3:0] guard_n,
  input        core_rst,
  input        guard0_next_old,
  output       guard0_next
);
  wire [7:0] set_busy;
  wire       set_busy_low;
  wire       set_busy_high;
  wire       guard0_live;
  wire       guard_one;
  wire       hold;

  // SET_QUEUE WRITE-BACKS
  NOR2x1_ASAP7_75t_R set_busy_0 (.A(op_busy_n[0]), .B(op_set_queue_n[0]), .Y(set_busy[0]));
  NOR2x1_ASAP7_75t_R set_busy_1 (.A(op_busy_n[1]), .B(op_set_queue_n[1]), .Y(set_busy[1]));
  NOR2x1_ASAP7_75t_R set_busy_2 (.A(op_busy_n[2]), .B(op_set_queue_n[2]), .Y(set_busy[2]));
  NOR2x1_ASAP7_75t_R set_busy_3 (.A(op_busy_n[3]), .B(op_set_queue_n[3]), .Y(set_busy[3]));
  NOR2x1_ASAP7_75t_R set_busy_4 (.A(op_busy_n[4]), .B(op_set_queue_n[4]), .Y(set_busy[4]));
  NOR2x1_ASAP7_75t_R set_busy_5 (.A(op_busy_n[5]), .B(op_set_queue_n[5]), .Y(set_busy[5]));
  NOR2x1_ASAP7_75t_R set_busy_6 (.A(op_busy_n[6]), .B(op_set_queue_n[6]), .Y(set_busy[6]));
  NOR2x1_ASAP7_75t_R set_busy_7 (.A(op_busy_n[7]), .B(op_set_queue_n[7]), .Y(set_busy[7]));
  OR4x1_ASAP7_75t_R set_busy_any_low (.A(set_busy[0]), .B(set_busy[1]), .C(set_busy[2]), .D(set_busy[3]), .Y(set_busy_low));
  OR4x1_ASAP7_75t_R set_busy_any_high (.A(set_busy[4]), .B(set_busy[5]), .C(set_busy[6]), .D(set_busy[7]), .Y(set_busy_high));

  // GUARD AT 1 OUT OF RESET
  NOR2x1_ASAP7_75t_R guard0_live_gate (.A(guard_n[0]), .B(core_rst), .Y(guard0_live));
  AND4x1_ASAP7_75t_R guard_one_gate (.A(guard0_live), .B(guard_n[1]), .C(guard_n[2]), .D(guard_n[3]), .Y(guard_one));

  // NEXT STATE
  OA21x2_ASAP7_75t_R hold_gate (.A1(set_busy_low), .A2(set_busy_high), .B(guard_one), .Y(hold));
  OR2x2_ASAP7_75t_R guard0_next_gate (.A(guard0_next_old), .B(hold), .Y(guard0_next));
endmodule
