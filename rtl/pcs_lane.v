// Lane partition of the receive PCS.
// The SerDes word is split into four PCS lanes, and each lane searches for its
// alignment marker, locks on the marker period, aligns its words to the
// marker's first bit and crosses to the core clock through its own FIFO. The
// ring node holds the partition registers, and small control blocks in the
// lane and core domains carry the resets and the lane clock monitor.
module pcs_lane #(
    parameter SEARCH_OFFSETS = 20
) (
    input  wire         lane_clk,
    input  wire         lane_rst_n,
    input  wire [159:0] serdes_data,
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         ring_clk,
    input  wire         ring_rst,
    input  wire [7:0]   ring_in,
    output wire [7:0]   ring_out,
    input  wire [3:0]   ring_node,
    output wire [163:0] lane_data,
    output wire [3:0]   lane_valid,
    output wire [3:0]   lane_up,
    /* verilator lint_off UNUSEDSIGNAL */
    // Scan is stitched after placement, so these inputs have no load in RTL.
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    localparam SEARCH_GROUPS = (40 + SEARCH_OFFSETS - 1) / SEARCH_OFFSETS;
    localparam SEARCH_LATENCY = (SEARCH_GROUPS > 1) ? 3 : 2;

    assign scan_out = 8'h00;

    // Lane-domain resets
    wire lane_reset;
    wire write_reset;
    wire reset_echo;
    wire flush_echo;
    wire activity_toggle;
    wire ring_reset_seen;
    wire lane_reset_request;
    wire flush_request;

    // Ring reset, registered
    // The ring node and the lane domain's synchroniser take the same copy, so
    // the lane domain still sees the reset whenever the commit toggle moves.
    // The crossing then starts at this flop and not at the pin, whose budget
    // counts from the ring clock's arrival inside the partition.
    reg ring_reset_copy;

    always @(posedge ring_clk) begin
        ring_reset_copy <= ring_rst;
    end

    lane_reset_control u_lane_reset (
        .lane_clk(lane_clk),
        .lane_rst_n(lane_rst_n),
        .lane_reset_request(lane_reset_request),
        .flush_request(flush_request),
        .ring_rst(ring_reset_copy),
        .lane_reset(lane_reset),
        .write_reset(write_reset),
        .reset_echo(reset_echo),
        .flush_echo(flush_echo),
        .activity_toggle(activity_toggle),
        .ring_reset_seen(ring_reset_seen)
    );

    // Configuration
    wire [12:0] committed_am_rows;
    wire [3:0] committed_control;
    wire commit_toggle;
    wire [17:0] period_last;
    wire [3:0] search_enable;

    lane_config_shadow u_config (
        .lane_clk(lane_clk),
        .lane_reset(lane_reset),
        .ring_reset_seen(ring_reset_seen),
        .commit_toggle(commit_toggle),
        .committed_am_rows(committed_am_rows),
        .committed_control(committed_control),
        .period_last(period_last),
        .search_enable(search_enable)
    );

    // Demultiplexer
    wire [159:0] lane_words;

    lane_demux u_demux (
        .lane_clk(lane_clk),
        .serdes_data(serdes_data),
        .lane_words(lane_words)
    );

    // PCS lanes
    wire read_reset;
    wire [3:0] locked;
    wire [23:0] lock_offset;
    wire [19:0] lane_number;
    wire [3:0] lane_number_valid;
    wire [3:0] lock_loss_toggle;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane
            wire [39:0] previous_word;
            wire [39:0] oldest_word;
            wire hit;
            wire [5:0] hit_offset;
            wire marker_flag;
            wire [40:0] aligned_word;
            wire aligned_valid;

            am_search #(
                .SEARCH_OFFSETS(SEARCH_OFFSETS)
            ) u_search (
                .lane_clk(lane_clk),
                .lane_reset(lane_reset),
                .enable(search_enable[k]),
                .locked(locked[k]),
                .period_last(period_last),
                .word(lane_words[40 * k +: 40]),
                .previous_word(previous_word),
                .oldest_word(oldest_word),
                .hit(hit),
                .hit_offset(hit_offset)
            );

            am_lock #(
                .SEARCH_LATENCY(SEARCH_LATENCY)
            ) u_lock (
                .lane_clk(lane_clk),
                .lane_reset(lane_reset),
                .ring_reset_seen(ring_reset_seen),
                .enable(search_enable[k]),
                .period_last(period_last),
                .hit(hit),
                .hit_offset(hit_offset),
                .aligned_word(aligned_word),
                .aligned_valid(aligned_valid),
                .locked(locked[k]),
                .lock_offset(lock_offset[6 * k +: 6]),
                .marker_flag(marker_flag),
                .lane_number(lane_number[5 * k +: 5]),
                .lane_number_valid(lane_number_valid[k]),
                .lock_loss_toggle(lock_loss_toggle[k])
            );

            symbol_align u_align (
                .lane_clk(lane_clk),
                .lane_reset(lane_reset),
                .previous_word(previous_word),
                .oldest_word(oldest_word),
                .offset(lock_offset[6 * k +: 6]),
                .marker_flag(marker_flag),
                .locked(locked[k]),
                .aligned_word(aligned_word),
                .aligned_valid(aligned_valid)
            );

            lane_fifo u_fifo (
                .lane_clk(lane_clk),
                .write_reset(write_reset),
                .write_enable(aligned_valid),
                .write_data(aligned_word),
                .core_clk(core_clk),
                .read_reset(read_reset),
                .read_data(lane_data[41 * k +: 41]),
                .read_valid(lane_valid[k])
            );
        end
    endgenerate

    // Core-domain control
    wire clock_running;

    lane_core_control u_core_control (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .lane_rst_n(lane_rst_n),
        .reset_echo(reset_echo),
        .flush_echo(flush_echo),
        .activity_toggle(activity_toggle),
        .locked(locked),
        .lane_reset_request(lane_reset_request),
        .flush_request(flush_request),
        .read_reset(read_reset),
        .clock_running(clock_running),
        .lane_up(lane_up)
    );

    // Ring node
    // The core reset enters the ring domain from a flop of its own, as the
    // ring reset does in the other direction.
    reg core_reset_copy;

    always @(posedge core_clk) begin
        core_reset_copy <= core_rst;
    end

    lane_ring_node u_ring_node (
        .ring_clk(ring_clk),
        .ring_rst(ring_reset_copy),
        .ring_in(ring_in),
        .ring_out(ring_out),
        .ring_node(ring_node),
        .locked(locked),
        .lock_offset(lock_offset),
        .lane_number(lane_number),
        .lane_number_valid(lane_number_valid),
        .lock_loss_toggle(lock_loss_toggle),
        .clock_running(clock_running),
        .lane_ring_reset(ring_reset_seen),
        .core_reset(core_reset_copy),
        .committed_am_rows(committed_am_rows),
        .committed_control(committed_control),
        .commit_toggle(commit_toggle)
    );

endmodule
