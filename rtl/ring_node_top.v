// Ring node 0: the top's registers and status synchronisers
module ring_node_top (
    input  wire        clk,
    input  wire        rst,
    input  wire [7:0]  flit_in,
    output reg  [7:0]  flit_out,
    input  wire [31:0] lanes_up,
    input  wire        cw_enabled,
    input  wire        aligned,
    input  wire        commit_taken,
    input  wire        fail_flag,
    input  wire        error_flag,
    output reg         commit_toggle,
    output reg  [15:0] am_rows,
    output reg  [63:0] ingress_setting,
    output reg  [95:0] middle_setting,
    output reg  [63:0] egress_setting
);

    localparam [63:0] INGRESS_IDENTITY = {8{8'hE4}};
    localparam [95:0] MIDDLE_IDENTITY = {4{9'h1F5, 15'h4688}};
    localparam [63:0] EGRESS_IDENTITY = {8{8'hE4}};

    // Status from the core domain, bit by bit
    wire [31:0] lanes_up_synced;
    wire        enabled_synced;
    wire        aligned_synced;
    wire        commit_taken_synced;
    wire        fail_synced;
    wire        error_synced;

    genvar i;

    generate
        for (i = 0; i < 32; i = i + 1) begin : lane_up_sync
            sync_cell u_sync (
                .clk(clk),
                .d(lanes_up[i]),
                .q(lanes_up_synced[i])
            );
        end
    endgenerate

    sync_cell u_enabled_sync (
        .clk(clk),
        .d(cw_enabled),
        .q(enabled_synced)
    );

    sync_cell u_aligned_sync (
        .clk(clk),
        .d(aligned),
        .q(aligned_synced)
    );

    sync_cell u_commit_taken_sync (
        .clk(clk),
        .d(commit_taken),
        .q(commit_taken_synced)
    );

    sync_cell u_fail_sync (
        .clk(clk),
        .d(fail_flag),
        .q(fail_synced)
    );

    sync_cell u_error_sync (
        .clk(clk),
        .d(error_flag),
        .q(error_synced)
    );

    // Frame position
    reg        busy;
    reg  [2:0] position;
    reg        mine;
    reg        write_frame;
    reg  [7:0] address;
    reg  [7:0] data_low;
    reg  [7:0] data_high;
    reg  [7:0] read_high;

    wire header = ~busy & flit_in[7];

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            position <= 3'd0;
            mine <= 1'b0;
            write_frame <= 1'b0;
        end else if (header) begin
            busy <= 1'b1;
            position <= 3'd1;
            mine <= flit_in[3:0] == 4'd0;
            write_frame <= flit_in[6];
        end else if (busy) begin
            position <= position + 3'd1;
            if (position == 3'd4)
                busy <= 1'b0;
        end
    end

    wire at_address = busy & (position == 3'd1);
    wire at_data_low = busy & (position == 3'd2);
    wire at_data_high = busy & (position == 3'd3);
    wire at_status = busy & (position == 3'd4);

    // Register read
    reg         check_failed;
    reg         period_refused;
    reg  [15:0] deskew_errors;
    reg  [15:0] read_value;

    wire [2:0]  index = address[2:0];
    wire [1:0]  middle_index = address[2:1];

    always @(*) begin
        read_value = 16'd0;
        case (address[7:3])
            5'h00: begin
                case (index)
                    3'd0: read_value = am_rows;
                    3'd1: read_value = {15'd0, commit_toggle};
                    3'd2: read_value = {11'd0, commit_taken_synced, period_refused, check_failed, aligned_synced, enabled_synced};
                    3'd3: read_value = deskew_errors;
                    3'd4: read_value = lanes_up_synced[15:0];
                    3'd5: read_value = lanes_up_synced[31:16];
                    default: read_value = 16'd0;
                endcase
            end
            5'h01: read_value = {8'd0, ingress_setting[8*index+:8]};
            5'h02: read_value = {8'd0, egress_setting[8*index+:8]};
            5'h03: begin
                if (address[0])
                    read_value = {7'd0, middle_setting[24*middle_index+15+:9]};
                else
                    read_value = {1'b0, middle_setting[24*middle_index+:15]};
            end
            default: read_value = 16'd0;
        endcase
    end

    always @(posedge clk) begin
        if (at_address)
            address <= flit_in;
        if (at_data_low)
            data_low <= flit_in;
        if (at_data_low)
            read_high <= read_value[15:8];
        if (at_data_high)
            data_high <= flit_in;
    end

    // Flit replacement
    wire       read_here = mine & ~write_frame;
    reg  [7:0] flit_next;

    always @(*) begin
        flit_next = flit_in;
        if (at_data_low & read_here)
            flit_next = read_value[7:0];
        if (at_data_high & read_here)
            flit_next = read_high;
        if (at_status & mine)
            flit_next = flit_in | 8'h01;
    end

    always @(posedge clk) begin
        if (rst)
            flit_out <= 8'd0;
        else
            flit_out <= flit_next;
    end

    // Register write, as the status flit passes
    wire [15:0] write_value = {data_high, data_low};
    wire        write_here = at_status & mine & write_frame;
    wire        write_am_rows = write_here & (address == 8'h00);
    wire        write_commit = write_here & (address == 8'h01);
    wire        write_status = write_here & (address == 8'h02);
    wire        write_errors = write_here & (address == 8'h03);
    wire        period_legal = (write_value >= 16'd16) & (write_value <= 16'd8191);

    always @(posedge clk) begin
        if (rst) begin
            am_rows <= 16'd4096;
            commit_toggle <= 1'b0;
        end else begin
            if (write_am_rows & period_legal)
                am_rows <= write_value;
            if (write_commit & write_value[0])
                commit_toggle <= ~commit_toggle;
        end
    end

    generate
        for (i = 0; i < 8; i = i + 1) begin : switch_write
            localparam [7:0] INGRESS_ADDRESS = 8'h08 + i;
            localparam [7:0] EGRESS_ADDRESS = 8'h10 + i;

            always @(posedge clk) begin
                if (rst) begin
                    ingress_setting[8*i+7:8*i] <= INGRESS_IDENTITY[8*i+7:8*i];
                    egress_setting[8*i+7:8*i] <= EGRESS_IDENTITY[8*i+7:8*i];
                end else begin
                    if (write_here & (address == INGRESS_ADDRESS))
                        ingress_setting[8*i+7:8*i] <= write_value[7:0];
                    if (write_here & (address == EGRESS_ADDRESS))
                        egress_setting[8*i+7:8*i] <= write_value[7:0];
                end
            end
        end

        for (i = 0; i < 4; i = i + 1) begin : middle_write
            localparam [7:0] LOW_ADDRESS = 8'h18 + 2 * i;
            localparam [7:0] HIGH_ADDRESS = 8'h19 + 2 * i;

            always @(posedge clk) begin
                if (rst) begin
                    middle_setting[24*i+23:24*i] <= MIDDLE_IDENTITY[24*i+23:24*i];
                end else begin
                    if (write_here & (address == LOW_ADDRESS))
                        middle_setting[24*i+14:24*i] <= write_value[14:0];
                    if (write_here & (address == HIGH_ADDRESS))
                        middle_setting[24*i+23:24*i+15] <= write_value[8:0];
                end
            end
        end
    endgenerate

    // Sticky status and the error counter
    reg  fail_last;
    reg  error_last;

    wire fail_event = fail_synced & ~fail_last;
    wire error_event = error_synced & ~error_last;

    always @(posedge clk) begin
        fail_last <= fail_synced;
        error_last <= error_synced;
    end

    always @(posedge clk) begin
        if (rst) begin
            check_failed <= 1'b0;
            period_refused <= 1'b0;
        end else begin
            if (write_status & write_value[2])
                check_failed <= 1'b0;
            if (fail_event)
                check_failed <= 1'b1;
            if (write_status & write_value[3])
                period_refused <= 1'b0;
            if (write_am_rows & ~period_legal)
                period_refused <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst)
            deskew_errors <= 16'd0;
        else if (write_errors)
            deskew_errors <= {15'd0, error_event};
        else if (error_event & ~(&deskew_errors))
            deskew_errors <= deskew_errors + 16'd1;
    end

endmodule
