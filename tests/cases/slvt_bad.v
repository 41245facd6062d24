// Deliberately bad input for scripts/check_slvt.py: 4 of 10 standard cells are SLVT (40%), above the 32% allowed.
module slvt_bad (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire q;

 NAND2xp5_ASAP7_75t_R _1_ (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL _2_ (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L _3_ (.A(n2), .Y(n3));
 XOR2xp5_ASAP7_75t_SL _4_ (.A(n3), .B(a), .Y(n4));
 AND2x2_ASAP7_75t_R _5_ (.A(n4), .B(b), .Y(n5));
 OR2x2_ASAP7_75t_SL _6_ (.A(n5), .B(n1), .Y(n6));
 DFFHQNx1_ASAP7_75t_R \q$_DFF_P_  (.CLK(clk), .D(n6), .QN(q));
 INVx2_ASAP7_75t_SL _7_ (.A(q), .Y(y));
 TIEHIx1_ASAP7_75t_R _8_ ();
 TIELOx1_ASAP7_75t_L _9_ ();
 fakeram7_128x64 u_macro ();
endmodule
