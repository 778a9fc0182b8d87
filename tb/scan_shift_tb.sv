// Scan shift through every chain of a gate netlist, checked against the database's chain lengths
`timescale 1ns/1ps
`include "scan_shift.vh"

module scan_shift_tb;

    localparam CHAINS = `SCAN_CHAINS;
    localparam WINDOW = 200;
    localparam CYCLES = `SCAN_MAX_LENGTH + WINDOW;
    localparam HALF_PERIOD = 5.0;

    reg               scan_clk = 1'b0;
    reg               scan_en = 1'b1;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    reg [19:0] expected_length [0:CHAINS-1];
    reg [3:0]  expected_parity [0:CHAINS-1];
    reg [CHAINS-1:0] sent [0:CYCLES-1];
    reg [CHAINS-1:0] seen [0:CYCLES-1];

    // Shift mode
    // One test clock drives every clock port and scan_en is held at 1. The
    // shift constraints leave the resets free, so they are held inactive and
    // every other input low.
`ifdef SCAN_TOP
    pcs_rx dut (
        .core_clk(scan_clk),
        .core_rst_n(1'b1),
        .lane_clk_0(scan_clk), .lane_clk_1(scan_clk), .lane_clk_2(scan_clk), .lane_clk_3(scan_clk),
        .lane_clk_4(scan_clk), .lane_clk_5(scan_clk), .lane_clk_6(scan_clk), .lane_clk_7(scan_clk),
        .lane_rst_n_0(1'b1), .lane_rst_n_1(1'b1), .lane_rst_n_2(1'b1), .lane_rst_n_3(1'b1),
        .lane_rst_n_4(1'b1), .lane_rst_n_5(1'b1), .lane_rst_n_6(1'b1), .lane_rst_n_7(1'b1),
        .serdes_data_0(160'd0), .serdes_data_1(160'd0), .serdes_data_2(160'd0), .serdes_data_3(160'd0),
        .serdes_data_4(160'd0), .serdes_data_5(160'd0), .serdes_data_6(160'd0), .serdes_data_7(160'd0),
        .ring_clk(scan_clk),
        .ring_rst_n(1'b1),
        .ring_in(8'd0),
        .ring_out(),
        .cw_data(),
        .cw_valid(),
        .cw_start(),
        .cw_am(),
        .fec_data(1028'd0),
        .fec_valid(4'd0),
        .fec_am(4'd0),
        .mac_data(),
        .mac_valid(),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`else
    pcs_lane dut (
        .lane_clk(scan_clk),
        .lane_rst_n(1'b1),
        .serdes_data(160'd0),
        .core_clk(scan_clk),
        .core_rst(1'b0),
        .ring_clk(scan_clk),
        .ring_rst(1'b0),
        .ring_in(8'd0),
        .ring_out(),
        .ring_node(4'd1),
        .lane_data(),
        .lane_valid(),
        .lane_up(),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`endif

    integer seed = 32'h5ca9_0001;
    integer t;
    integer c;
    integer delay;
    integer found;
    integer parity;
    integer first_unknown;
    integer failures = 0;

    // Shift
    // The input changes while the clock is low, and the output is sampled
    // just before the rising edge, so the bit sent at edge t leaves a chain of
    // n flops before edge t + n.
    initial begin
        $readmemh(`SCAN_EXPECTED, expected_length);
        for (c = 0; c < CHAINS; c = c + 1) begin
            expected_parity[c] = expected_length[c][0];
            expected_length[c] = expected_length[c] >> 1;
        end
        if (expected_length[CHAINS-1] === 20'bx)
            $fatal(1, "scan shift: expected.hex holds fewer than %0d chains", CHAINS);

        for (t = 0; t < CYCLES; t = t + 1) begin
            for (c = 0; c < CHAINS; c = c + 1)
                scan_in[c] = $random(seed);
            sent[t] = scan_in;
            #(HALF_PERIOD);
            seen[t] = scan_out;
            scan_clk = 1'b1;
            #(HALF_PERIOD);
            scan_clk = 1'b0;
        end

        // Length and parity of each chain
        // The shortest delay at which the output repeats the input, inverted
        // or not, over the rest of the run is the measured length.
        for (c = 0; c < CHAINS; c = c + 1) begin
            found = 0;
            for (delay = 1; delay <= CYCLES - WINDOW && !found; delay = delay + 1)
                for (parity = 0; parity < 2 && !found; parity = parity + 1) begin
                    found = 1;
                    for (t = delay; t < CYCLES && found; t = t + 1)
                        if (seen[t][c] !== (sent[t - delay][c] ^ parity[0]))
                            found = 0;
                    if (found)
                        found = delay * 2 + parity;
                end

            first_unknown = -1;
            for (t = expected_length[c]; t < CYCLES && first_unknown < 0; t = t + 1)
                if (seen[t][c] !== 1'b0 && seen[t][c] !== 1'b1)
                    first_unknown = t;

            if (first_unknown >= 0) begin
                $display("FAIL chain %0d: scan_out[%0d] is %b in cycle %0d, after %0d flops",
                         c, c, seen[first_unknown][c], first_unknown, expected_length[c]);
                failures = failures + 1;
            end else if (!found) begin
                $display("FAIL chain %0d: scan_out[%0d] does not follow scan_in[%0d] at any delay up to %0d",
                         c, c, c, CYCLES - WINDOW);
                failures = failures + 1;
            end else if (found / 2 != expected_length[c]) begin
                $display("FAIL chain %0d: %0d flops measured, %0d in the database",
                         c, found / 2, expected_length[c]);
                failures = failures + 1;
            end else if (found % 2 != expected_parity[c]) begin
                $display("FAIL chain %0d: %0d flops, output %0s, where the database gives %0s",
                         c, found / 2, found % 2 ? "inverted" : "not inverted",
                         expected_parity[c] ? "inverted" : "not inverted");
                failures = failures + 1;
            end else begin
                $display("chain %0d: %0d flops, %0s, as in the database",
                         c, found / 2, found % 2 ? "inverted" : "not inverted");
            end
        end

        if (failures != 0)
            $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAINS);
        $display("scan shift: %0d chains passed, %0d cycles", CHAINS, CYCLES);
        $finish;
    end

endmodule
