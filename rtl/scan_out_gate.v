// Scan output held low outside test mode, built from one kit AND cell.
module scan_out_gate (
    input  wire chain_out,
    input  wire test_mode,
    output wire scan_out
);

    sg13g2_and2_2 u_and (
        .A(chain_out),
        .B(test_mode),
        .X(scan_out)
    );

endmodule
