// Partition with 3 SLVT cells of 10 (30%), over the 28% limit
module sdu_bank (clk,
    upd_valid,
    upd_ready);
 input clk;
 input upd_valid;
 output upd_ready;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire \u_input.valid_q ;

 BUFx2_ASAP7_75t_R input1 (.A(upd_valid),
    .Y(_00_));
 INVx1_ASAP7_75t_SL _10_ (.A(_00_),
    .Y(_01_));
 NAND2xp5_ASAP7_75t_SL _11_ (.A(_01_),
    .B(_00_),
    .Y(_02_));
 AND2x2_ASAP7_75t_SL _12_ (.A(_02_),
    .B(_01_),
    .Y(_03_));
 INVx1_ASAP7_75t_L _13_ (.A(_03_),
    .Y(_04_));
 DFFHQNx1_ASAP7_75t_L \u_input.valid_q$_DFF_P_  (.CLK(clk),
    .D(_04_),
    .QN(\u_input.valid_q ));
 BUFx2_ASAP7_75t_R output2 (.A(\u_input.valid_q ),
    .Y(upd_ready));
 TIEHIx1_ASAP7_75t_R _14_ ();
 TIELOx1_ASAP7_75t_R _15_ ();
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk));
 fakeregfile_128x64 \u_counter_ram.g_bank[0].u_sram.u_macro  (.clk(clk));
 TAPCELL_ASAP7_75t_SL PHY_0 ();
 FILLERxp5_ASAP7_75t_SL FILLER_0 ();
 assign \u_input.unused  = 1'b0;
endmodule
