// Revision byte from pairs of tie cells, each bit wired to one cell of its pair, so that metal alone sets it.
(* dont_touch = "true" *)
module revision_ties #(
    parameter [7:0] VALUE = 8'h01
) (
    output wire [7:0] revision
);

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bit
            wire high;
            wire low;

            TIEHIx1_ASAP7_75t_R u_high (.H(high));
            TIELOx1_ASAP7_75t_R u_low (.L(low));

            assign revision[b] = VALUE[b] ? high : low;
        end
    endgenerate

endmodule
