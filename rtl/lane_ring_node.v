// Register ring node of a lane partition.
// Each flit passes through one output register. A frame addressed to this node
// gets its read data put in the two data flits and its done bit set, and its
// write takes effect as the status flit passes. Status from the lane and core
// domains is synchronised bit by bit, and lock losses arrive as toggles.
// The committed settings survive a ring reset alone, so that a later lane
// reset copies them again, and return to reset values only when the core
// reset comes with the ring reset, as at power-up.
module lane_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire [7:0]  ring_in,
    output reg  [7:0]  ring_out,
    input  wire [3:0]  ring_node,
    input  wire [3:0]  locked,
    input  wire [23:0] lock_offset,
    input  wire [19:0] lane_number,
    input  wire [3:0]  lane_number_valid,
    input  wire [3:0]  lock_loss_toggle,
    input  wire        clock_running,
    input  wire        lane_ring_reset,
    input  wire        core_reset,
    output reg  [12:0] committed_am_rows,
    output reg  [3:0]  committed_control,
    output reg         commit_toggle
);

    // Status crossing
    localparam STATUS_BITS = 59;

    wire [STATUS_BITS - 1:0] status_raw = {
        core_reset,
        lane_ring_reset,
        clock_running,
        lock_loss_toggle,
        lane_number_valid,
        lane_number,
        lock_offset,
        locked
    };
    wire [STATUS_BITS - 1:0] status_seen;

    genvar b;
    generate
        for (b = 0; b < STATUS_BITS; b = b + 1) begin : g_status_sync
            sync_cell u_sync (
                .clk(ring_clk),
                .d(status_raw[b]),
                .q(status_seen[b])
            );
        end
    endgenerate

    wire [3:0] locked_seen = status_seen[3:0];
    wire [23:0] offset_seen = status_seen[27:4];
    wire [19:0] number_seen = status_seen[47:28];
    wire [3:0] number_valid_seen = status_seen[51:48];
    wire [3:0] loss_seen = status_seen[55:52];
    wire running_seen = status_seen[56];
    wire lane_ring_reset_seen = status_seen[57];
    wire core_reset_seen = status_seen[58];

    // Frame position
    // Position 0 is a frame boundary, then address, data low, data high and
    // status.
    reg [2:0] position;
    reg selected;
    reg write;
    reg [7:0] address;
    reg [7:0] write_low;
    reg [7:0] write_high;
    reg [7:0] read_high;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            position <= 3'd0;
            selected <= 1'b0;
        end else if (position == 3'd0) begin
            if (ring_in[7]) begin
                position <= 3'd1;
            end
            selected <= ring_in[7] & (ring_in[3:0] == ring_node);
        end else if (position == 3'd4) begin
            position <= 3'd0;
        end else begin
            position <= position + 3'd1;
        end
    end

    always @(posedge ring_clk) begin
        if (position == 3'd0) begin
            write <= ring_in[6];
        end
        if (position == 3'd1) begin
            address <= ring_in;
        end
        if (position == 3'd2) begin
            write_low <= ring_in;
        end
        if (position == 3'd3) begin
            write_high <= ring_in;
        end
    end

    // Registers
    reg [12:0] am_rows;
    reg [3:0] control;
    reg period_refused;
    reg [15:0] lock_losses [0:3];

    wire [15:0] write_value = {write_high, write_low};
    wire write_now = selected & write & (position == 3'd4);
    wire period_legal = (write_value >= 16'd16) & (write_value <= 16'd8191);

    wire commit_now = write_now & (address == 8'h02) & write_value[0];

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            am_rows <= 13'd4096;
            control <= 4'hF;
            period_refused <= 1'b0;
            commit_toggle <= 1'b0;
        end else if (write_now) begin
            case (address)
                8'h00: begin
                    if (period_legal) begin
                        am_rows <= write_value[12:0];
                    end else begin
                        period_refused <= 1'b1;
                    end
                end
                8'h01: control <= write_value[3:0];
                8'h02: begin
                    if (write_value[0]) begin
                        commit_toggle <= ~commit_toggle;
                    end
                end
                8'h03: begin
                    if (write_value[4]) begin
                        period_refused <= 1'b0;
                    end
                end
                default: ;
            endcase
        end
    end

    // Committed settings
    always @(posedge ring_clk) begin
        if (ring_rst & core_reset_seen) begin
            committed_am_rows <= 13'd4096;
            committed_control <= 4'hF;
        end else if (commit_now) begin
            committed_am_rows <= am_rows;
            committed_control <= control;
        end
    end

    // Lock-loss counters
    // The toggle copies follow the lane even during the ring reset, so the
    // counters start from the current toggle values. The lane domain clears
    // its toggles while it sees the ring reset, and that clear comes back
    // after a short ring reset has ended, so no change is counted while the
    // lane domain's view of the reset is seen here.
    reg [3:0] loss_previous;

    always @(posedge ring_clk) begin
        loss_previous <= loss_seen;
    end

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_loss_count
            localparam [7:0] LOSS_ADDRESS = 8'h08 + k;

            wire clear = write_now & (address == LOSS_ADDRESS);
            wire event_seen = (loss_seen[k] ^ loss_previous[k]) & ~lane_ring_reset_seen;

            always @(posedge ring_clk) begin
                if (ring_rst | clear) begin
                    lock_losses[k] <= 16'd0;
                end else if (event_seen & (lock_losses[k] != 16'hFFFF)) begin
                    lock_losses[k] <= lock_losses[k] + 16'd1;
                end
            end
        end
    endgenerate

    // Read data
    reg [15:0] read_value;

    always @(*) begin
        case (address)
            8'h00: read_value = {3'd0, am_rows};
            8'h01: read_value = {12'd0, control};
            8'h02: read_value = {15'd0, commit_toggle};
            8'h03: read_value = {4'd0, {4{running_seen}}, 3'd0, period_refused, locked_seen};
            8'h04: read_value = {3'd0, number_valid_seen[0], number_seen[4:0], offset_seen[5:0], locked_seen[0]};
            8'h05: read_value = {3'd0, number_valid_seen[1], number_seen[9:5], offset_seen[11:6], locked_seen[1]};
            8'h06: read_value = {3'd0, number_valid_seen[2], number_seen[14:10], offset_seen[17:12], locked_seen[2]};
            8'h07: read_value = {3'd0, number_valid_seen[3], number_seen[19:15], offset_seen[23:18], locked_seen[3]};
            8'h08: read_value = lock_losses[0];
            8'h09: read_value = lock_losses[1];
            8'h0A: read_value = lock_losses[2];
            8'h0B: read_value = lock_losses[3];
            default: read_value = 16'd0;
        endcase
    end

    // Flit output
    wire reading = selected & ~write;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out <= 8'h00;
        end else if (reading & (position == 3'd2)) begin
            ring_out <= read_value[7:0];
        end else if (reading & (position == 3'd3)) begin
            ring_out <= read_high;
        end else if (selected & (position == 3'd4)) begin
            ring_out <= ring_in | 8'h01;
        end else begin
            ring_out <= ring_in;
        end
    end

    always @(posedge ring_clk) begin
        if (position == 3'd2) begin
            read_high <= read_value[15:8];
        end
    end

endmodule
