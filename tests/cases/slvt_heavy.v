// ----------------------------------------------------------------
// slvt_heavy.v
// Bad netlist: three of four cells in SLVT
// ----------------------------------------------------------------

module slvt_heavy (input a, input b, output y);
    wire n1, n2, n3;
    INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
    INVx1_ASAP7_75t_SL u2 (.A(b), .Y(n2));
    NAND2x1_ASAP7_75t_SL u3 (.A(n1), .B(n2), .Y(n3));
    BUFx2_ASAP7_75t_R u4 (.A(n3), .Y(y));
endmodule
