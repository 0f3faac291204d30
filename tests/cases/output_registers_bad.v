// data[0] leaves through a select between two flops, as ch_wb_data once did;
// data[1] and word leave straight from flops
module ite (clk, select, low_d, high_d, data, word);
  input clk;
  input select;
  input low_d;
  input high_d;
  output [1:0] data;
  output word;
  wire low_n;
  wire high_n;
  wire select_n;
  wire word_n;
  wire word_q;
  DFFHQNx1_ASAP7_75t_L \u_buffer.low$_DFF_P_  (.CLK(clk), .D(low_d), .QN(low_n));
  DFFHQNx1_ASAP7_75t_L \u_buffer.high$_DFF_P_  (.CLK(clk), .D(high_d), .QN(high_n));
  DFFHQNx1_ASAP7_75t_L \u_buffer.word$_DFF_P_  (.CLK(clk), .D(select), .QN(word_n));
  INVx1_ASAP7_75t_L u_select_n (.A(select), .Y(select_n));
  OAI22x1_ASAP7_75t_L u_pick (.A1(low_n), .A2(select_n), .B1(high_n), .B2(select), .Y(data[0]));
  INVx1_ASAP7_75t_L u_high (.A(high_n), .Y(data[1]));
  INVx1_ASAP7_75t_L u_word_inv (.A(word_n), .Y(word_q));
  BUFx2_ASAP7_75t_L u_word_buf (.A(word_q), .Y(word));
endmodule
