// Lane-number check and the cw_valid enable.
// Rows 1 and 2 of each period give every physical lane its lane code from the marker's unique
// bytes. A sweep then walks the 32 logical lanes through the committed switch settings to the
// physical lane that feeds each one and compares the code with the logical number. The verdict
// travels with the next marker row to the Clos output, where it sets or clears the enable.
module lane_check (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          aligned,
    input  wire          commit_taken,
    // Only the unique bytes and lane 0's marker flag are used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1311:0] read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          read_valid,
    input  wire [63:0]   ingress_setting,
    input  wire [95:0]   middle_setting,
    input  wire [63:0]   egress_setting,
    input  wire          settings_loaded,
    input  wire          row_valid,
    input  wire          row_marker,
    input  wire          row_mismatch,
    input  wire          row_apply,
    output wire          map_checked,
    output reg           row_enable,
    output reg           enabled,
    output reg           fail_flag
);

    // Three pipeline stages and the compare, 32 lanes
    localparam [5:0] SWEEP_FIRST = 6'd4;
    localparam [5:0] SWEEP_LAST = 6'd35;
    localparam [5:0] SWEEP_DONE = 6'd36;

    reg  [1:0]   unique_row;
    reg  [511:0] unique_low;
    reg  [223:0] lane_code;

    wire marker_read = read_valid & read_data[40];
    wire first_load = read_valid & ~read_data[40] & (unique_row == 2'd1);
    wire code_load = read_valid & ~read_data[40] & (unique_row == 2'd2);

    genvar p;

    // Rows 1 and 2 of a period carry the unique bytes
    always @(posedge clk) begin
        if (rst | ~aligned)
            unique_row <= 2'd0;
        else if (read_valid) begin
            if (read_data[40])
                unique_row <= 2'd1;
            else if (unique_row == 2'd1)
                unique_row <= 2'd2;
            else
                unique_row <= 2'd0;
        end
    end

    // Unique bytes per physical lane
    wire first_clk;
    wire code_clk;

    clock_gate u_first_gate (
        .clk(clk),
        .enable(first_load),
        .test_enable(scan_en),
        .gated_clk(first_clk)
    );

    clock_gate u_code_gate (
        .clk(clk),
        .enable(rst | ~aligned | code_load),
        .test_enable(scan_en),
        .gated_clk(code_clk)
    );

    generate
        for (p = 0; p < 32; p = p + 1) begin : lane
            wire [15:0] um0_um1 = read_data[41*p+39:41*p+24];
            wire [7:0]  um2 = read_data[41*p+7:41*p];
            wire [23:0] um3_to_um5 = read_data[41*p+39:41*p+16];
            wire [15:0] low = unique_low[16*p+15:16*p];

            wire consistent = (low[15:8] == 8'h5A) & (um2 == 8'hC3) & (um3_to_um5 == ~{um2, low});

            always @(posedge first_clk) begin
                unique_low[16*p+15:16*p] <= um0_um1;
            end

            always @(posedge code_clk) begin
                if (rst | ~aligned)
                    lane_code[7*p+6:7*p] <= 7'd0;
                else
                    lane_code[7*p+6:7*p] <= {consistent, low[7:5] == 3'd0, low[4:0]};
            end
        end
    endgenerate

    // Map sweep, restarted by new codes or new settings
    reg  [5:0] sweep;
    reg  [4:0] egress_lane;
    reg  [1:0] egress_middle;
    reg  [4:0] middle_lane;
    reg  [1:0] middle_port;
    reg  [2:0] middle_group;
    reg  [4:0] ingress_lane;
    reg  [4:0] ingress_source;
    reg        sweep_pass;
    reg        sweep_fail;

    wire restart = rst | ~aligned | code_load | settings_loaded;

    always @(posedge clk) begin
        if (restart)
            sweep <= 6'd0;
        else if (sweep != SWEEP_DONE)
            sweep <= sweep + 6'd1;
    end

    // Logical lane 4h + j comes from middle switch egress[h][j], which takes ingress group
    // middle[m][h], whose output m takes physical lane 4g + ingress[g][m]
    always @(posedge clk) begin
        egress_lane <= sweep[4:0];
        egress_middle <= egress_setting[2*sweep[4:0]+:2];
        middle_lane <= egress_lane;
        middle_port <= egress_middle;
        middle_group <= middle_setting[3*{egress_middle, egress_lane[4:2]}+:3];
        ingress_lane <= middle_lane;
        ingress_source <= {middle_group, ingress_setting[2*{middle_group, middle_port}+:2]};
    end

    // The 32-way code select spans the die, so it gets a cycle of its own
    reg  [6:0] source_code;
    reg  [4:0] check_lane;

    always @(posedge clk) begin
        source_code <= lane_code[7*ingress_source+:7];
        check_lane <= ingress_lane;
    end

    wire       known = source_code[6];
    wire       match = source_code[5] & (source_code[4:0] == check_lane);

    always @(posedge clk) begin
        if (restart) begin
            sweep_pass <= 1'b1;
            sweep_fail <= 1'b0;
        end else if ((sweep >= SWEEP_FIRST) & (sweep <= SWEEP_LAST)) begin
            sweep_pass <= sweep_pass & known & match;
            sweep_fail <= sweep_fail | (known & ~match);
        end
    end

    assign map_checked = sweep == SWEEP_DONE;

    // Verdict with the marker row, two cycles to the Clos output
    reg  [1:0] verdict_ingress;
    reg  [1:0] verdict_row;

    always @(posedge clk) begin
        verdict_ingress <= {2{marker_read & map_checked}} & {sweep_fail, sweep_pass};
        verdict_row <= verdict_ingress;
    end

    // Row verdict
    reg        armed;
    reg  [4:0] fail_hold;

    wire marker_row = row_valid & row_marker;
    wire row_pass = marker_row & verdict_row[0];
    wire row_fail = marker_row & verdict_row[1];
    wire new_map = marker_row & row_apply;

    // A new map needs a passing row of its own; a row with an unknown lane keeps the state
    always @(*) begin
        row_enable = enabled;
        if (new_map)
            row_enable = 1'b0;
        if (row_pass & (armed | new_map))
            row_enable = 1'b1;
        if (row_fail | (row_valid & row_mismatch) | ~aligned)
            row_enable = 1'b0;
    end

    always @(posedge clk) begin
        if (rst) begin
            enabled <= 1'b0;
            armed <= 1'b0;
        end else begin
            enabled <= row_enable;
            if (row_fail)
                armed <= 1'b0;
            else if (new_map)
                armed <= 1'b1;
        end
    end

    // Failures after a commit are held high for 32 cycles so that the ring domain samples each one
    wire fail_event = row_fail & commit_taken;

    always @(posedge clk) begin
        if (rst) begin
            fail_flag <= 1'b0;
            fail_hold <= 5'd0;
        end else if (fail_event) begin
            fail_flag <= 1'b1;
            fail_hold <= 5'd0;
        end else if (fail_flag) begin
            fail_hold <= fail_hold + 5'd1;
            if (&fail_hold)
                fail_flag <= 1'b0;
        end
    end

endmodule
