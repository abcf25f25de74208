module wce_root_clock (
    input  clk,
    output clk_out,
    output clk_out_n
);

    sg13g2_buf_2 u_buf (
        .A(clk),
        .X(clk_out)
    );

    sg13g2_inv_2 u_inv (
        .A(clk_out),
        .Y(clk_out_n)
    );

endmodule
