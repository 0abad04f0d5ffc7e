// Top with four partitions, 20 RVT cells and one SRAM
module sdu_top (clk);
 input clk;

 wire [3:0] ready;

 sdu_bank u_bank0 (.clk(clk), .upd_ready(ready[0]));
 sdu_bank u_bank1 (.clk(clk), .upd_ready(ready[1]));
 sdu_bank u_bank2 (.clk(clk), .upd_ready(ready[2]));
 sdu_bank u_bank3 (.clk(clk), .upd_ready(ready[3]));
 fakeram_256x128 \u_descriptor_table.g_bank[0].u_sram.u_macro  (.clk(clk));
 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk));
 BUFx4_ASAP7_75t_R clkbuf_1 (.A(clk));
 BUFx4_ASAP7_75t_R clkbuf_2 (.A(clk));
 BUFx4_ASAP7_75t_R clkbuf_3 (.A(clk));
 BUFx4_ASAP7_75t_R clkbuf_4 (.A(clk));
 INVx1_ASAP7_75t_R _00_ (.A(ready[0]));
 INVx1_ASAP7_75t_R _01_ (.A(ready[1]));
 INVx1_ASAP7_75t_R _02_ (.A(ready[2]));
 INVx1_ASAP7_75t_R _03_ (.A(ready[3]));
 INVx1_ASAP7_75t_R _04_ (.A(ready[0]));
 INVx1_ASAP7_75t_R _05_ (.A(ready[1]));
 INVx1_ASAP7_75t_R _06_ (.A(ready[2]));
 INVx1_ASAP7_75t_R _07_ (.A(ready[3]));
 INVx1_ASAP7_75t_R _08_ (.A(ready[0]));
 INVx1_ASAP7_75t_R _09_ (.A(ready[1]));
 INVx1_ASAP7_75t_R _10_ (.A(ready[2]));
 INVx1_ASAP7_75t_R _11_ (.A(ready[3]));
 INVx1_ASAP7_75t_R _12_ (.A(ready[0]));
 INVx1_ASAP7_75t_R _13_ (.A(ready[1]));
 INVx1_ASAP7_75t_R _14_ (.A(ready[2]));
endmodule
