// Daventry-PCS receive top: eight lane partitions, deskew, lane reorder, codeword and block paths
module pcs_rx (
    input  wire          core_clk,
    input  wire          core_rst_n,
    input  wire          lane_clk_0,
    input  wire          lane_clk_1,
    input  wire          lane_clk_2,
    input  wire          lane_clk_3,
    input  wire          lane_clk_4,
    input  wire          lane_clk_5,
    input  wire          lane_clk_6,
    input  wire          lane_clk_7,
    input  wire          lane_rst_n_0,
    input  wire          lane_rst_n_1,
    input  wire          lane_rst_n_2,
    input  wire          lane_rst_n_3,
    input  wire          lane_rst_n_4,
    input  wire          lane_rst_n_5,
    input  wire          lane_rst_n_6,
    input  wire          lane_rst_n_7,
    input  wire [159:0]  serdes_data_0,
    input  wire [159:0]  serdes_data_1,
    input  wire [159:0]  serdes_data_2,
    input  wire [159:0]  serdes_data_3,
    input  wire [159:0]  serdes_data_4,
    input  wire [159:0]  serdes_data_5,
    input  wire [159:0]  serdes_data_6,
    input  wire [159:0]  serdes_data_7,
    input  wire          ring_clk,
    input  wire          ring_rst_n,
    input  wire [7:0]    ring_in,
    output reg  [7:0]    ring_out,
    output wire [1279:0] cw_data,
    output wire          cw_valid,
    output wire          cw_start,
    output wire          cw_am,
    input  wire [1027:0] fec_data,
    input  wire [3:0]    fec_valid,
    input  wire [3:0]    fec_am,
    output wire [1055:0] mac_data,
    output wire [15:0]   mac_valid,
    input  wire          scan_en,
    // Chains 0 to 15 are stitched after placement, so their inputs have no load in RTL
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [89:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [89:0]   scan_out
);

    wire          core_rst;
    wire          ring_rst;

    wire [1311:0] lane_data;
    wire [31:0]   lane_valid;
    wire [31:0]   lane_up;
    wire [7:0]    ring_link [0:8];

    wire [7:0]    ring_in_q;

    // Reset synchronisers
    reset_sync u_core_reset (
        .clk(core_clk),
        .rst_n_async(core_rst_n),
        .rst(core_rst)
    );

    reset_sync u_ring_reset (
        .clk(ring_clk),
        .rst_n_async(ring_rst_n),
        .rst(ring_rst)
    );

    // Ring input and output registers
    ring_input u_ring_input (
        .clk(ring_clk),
        .rst(ring_rst),
        .flit_in(ring_in),
        .flit_out(ring_in_q)
    );

    always @(posedge ring_clk) begin
        if (ring_rst)
            ring_out <= 8'd0;
        else
            ring_out <= ring_link[8];
    end

    // Lane partitions
    pcs_lane u_lane_0 (
        .lane_clk(lane_clk_0),
        .lane_rst_n(lane_rst_n_0),
        .serdes_data(serdes_data_0),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .ring_in(ring_link[0]),
        .ring_out(ring_link[1]),
        .ring_node(4'd1),
        .lane_data(lane_data[163:0]),
        .lane_valid(lane_valid[3:0]),
        .lane_up(lane_up[3:0]),
        .scan_en(scan_en),
        .scan_in(scan_in[33:26]),
        .scan_out(scan_out[33:26])
    );

    pcs_lane u_lane_1 (
        .lane_clk(lane_clk_1),
        .lane_rst_n(lane_rst_n_1),
        .serdes_data(serdes_data_1),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .ring_in(ring_link[1]),
        .ring_out(ring_link[2]),
        .ring_node(4'd2),
        .lane_data(lane_data[327:164]),
        .lane_valid(lane_valid[7:4]),
        .lane_up(lane_up[7:4]),
        .scan_en(scan_en),
        .scan_in(scan_in[41:34]),
        .scan_out(scan_out[41:34])
    );

    pcs_lane u_lane_2 (
        .lane_clk(lane_clk_2),
        .lane_rst_n(lane_rst_n_2),
        .serdes_data(serdes_data_2),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .ring_in(ring_link[2]),
        .ring_out(ring_link[3]),
        .ring_node(4'd3),
        .lane_data(lane_data[491:328]),
        .lane_valid(lane_valid[11:8]),
        .lane_up(lane_up[11:8]),
        .scan_en(scan_en),
        .scan_in(scan_in[49:42]),
        .scan_out(scan_out[49:42])
    );

    pcs_lane u_lane_3 (
        .lane_clk(lane_clk_3),
        .lane_rst_n(lane_rst_n_3),
        .serdes_data(serdes_data_3),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .ring_in(ring_link[3]),
        .ring_out(ring_link[4]),
        .ring_node(4'd4),
        .lane_data(lane_data[655:492]),
        .lane_valid(lane_valid[15:12]),
        .lane_up(lane_up[15:12]),
        .scan_en(scan_en),
        .scan_in(scan_in[57:50]),
        .scan_out(scan_out[57:50])
    );

    pcs_lane u_lane_4 (
        .lane_clk(lane_clk_4),
        .lane_rst_n(lane_rst_n_4),
        .serdes_data(serdes_data_4),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .ring_in(ring_link[4]),
        .ring_out(ring_link[5]),
        .ring_node(4'd5),
        .lane_data(lane_data[819:656]),
        .lane_valid(lane_valid[19:16]),
        .lane_up(lane_up[19:16]),
        .scan_en(scan_en),
        .scan_in(scan_in[65:58]),
        .scan_out(scan_out[65:58])
    );

    pcs_lane u_lane_5 (
        .lane_clk(lane_clk_5),
        .lane_rst_n(lane_rst_n_5),
        .serdes_data(serdes_data_5),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .ring_in(ring_link[5]),
        .ring_out(ring_link[6]),
        .ring_node(4'd6),
        .lane_data(lane_data[983:820]),
        .lane_valid(lane_valid[23:20]),
        .lane_up(lane_up[23:20]),
        .scan_en(scan_en),
        .scan_in(scan_in[73:66]),
        .scan_out(scan_out[73:66])
    );

    pcs_lane u_lane_6 (
        .lane_clk(lane_clk_6),
        .lane_rst_n(lane_rst_n_6),
        .serdes_data(serdes_data_6),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .ring_in(ring_link[6]),
        .ring_out(ring_link[7]),
        .ring_node(4'd7),
        .lane_data(lane_data[1147:984]),
        .lane_valid(lane_valid[27:24]),
        .lane_up(lane_up[27:24]),
        .scan_en(scan_en),
        .scan_in(scan_in[81:74]),
        .scan_out(scan_out[81:74])
    );

    pcs_lane u_lane_7 (
        .lane_clk(lane_clk_7),
        .lane_rst_n(lane_rst_n_7),
        .serdes_data(serdes_data_7),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .ring_in(ring_link[7]),
        .ring_out(ring_link[8]),
        .ring_node(4'd8),
        .lane_data(lane_data[1311:1148]),
        .lane_valid(lane_valid[31:28]),
        .lane_up(lane_up[31:28]),
        .scan_en(scan_en),
        .scan_in(scan_in[89:82]),
        .scan_out(scan_out[89:82])
    );

    assign scan_out[25:0] = 26'd0;

    // Ring node 0 and the core copy of its settings
    wire        commit_toggle;
    wire [15:0] am_rows_staged;
    wire [63:0] ingress_staged;
    wire [95:0] middle_staged;
    wire [63:0] egress_staged;
    wire [15:0] am_rows;
    wire [63:0] ingress_setting;
    wire [95:0] middle_setting;
    wire [63:0] egress_setting;
    wire        settings_loaded;
    wire        commit_taken;
    wire        cw_enabled;
    wire        aligned;
    wire        fail_flag;
    wire        error_flag;

    ring_node_top u_ring_node (
        .clk(ring_clk),
        .rst(ring_rst),
        .flit_in(ring_in_q),
        .flit_out(ring_link[0]),
        .lanes_up(lane_up),
        .cw_enabled(cw_enabled),
        .aligned(aligned),
        .commit_taken(commit_taken),
        .fail_flag(fail_flag),
        .error_flag(error_flag),
        .commit_toggle(commit_toggle),
        .am_rows(am_rows_staged),
        .ingress_setting(ingress_staged),
        .middle_setting(middle_staged),
        .egress_setting(egress_staged)
    );

    config_shadow u_config (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .ring_rst(ring_rst),
        .commit_toggle(commit_toggle),
        .am_rows_staged(am_rows_staged),
        .ingress_staged(ingress_staged),
        .middle_staged(middle_staged),
        .egress_staged(egress_staged),
        .am_rows(am_rows),
        .ingress_setting(ingress_setting),
        .middle_setting(middle_setting),
        .egress_setting(egress_setting),
        .settings_loaded(settings_loaded),
        .commit_taken(commit_taken)
    );

    // Codeword path
    wire [1311:0] read_data;
    wire          read_valid;
    wire [1279:0] row_data;
    wire          row_valid;
    wire          row_marker;
    wire          row_mismatch;
    wire          row_apply;
    wire          row_enable;
    wire          map_checked;

    deskew u_deskew (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .am_rows(am_rows),
        .lane_data(lane_data),
        .lane_valid(lane_valid),
        .lane_up(lane_up),
        .row_mismatch(row_mismatch),
        .read_data(read_data),
        .row_valid(read_valid),
        .aligned(aligned),
        .error_flag(error_flag)
    );

    lane_reorder u_reorder (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .read_data(read_data),
        .read_valid(read_valid),
        .ingress_setting(ingress_setting),
        .middle_setting(middle_setting),
        .egress_setting(egress_setting),
        .settings_loaded(settings_loaded),
        .map_checked(map_checked),
        .row_data(row_data),
        .row_valid(row_valid),
        .row_marker(row_marker),
        .row_mismatch(row_mismatch),
        .row_apply(row_apply)
    );

    lane_check u_check (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .aligned(aligned),
        .commit_taken(commit_taken),
        .read_data(read_data),
        .read_valid(read_valid),
        .ingress_setting(ingress_setting),
        .middle_setting(middle_setting),
        .egress_setting(egress_setting),
        .settings_loaded(settings_loaded),
        .row_valid(row_valid),
        .row_marker(row_marker),
        .row_mismatch(row_mismatch),
        .row_apply(row_apply),
        .map_checked(map_checked),
        .row_enable(row_enable),
        .enabled(cw_enabled),
        .fail_flag(fail_flag)
    );

    deinterleave u_deinterleave (
        .clk(core_clk),
        .rst(core_rst),
        .row_data(row_data),
        .row_valid(row_valid),
        .row_marker(row_marker),
        .row_enable(row_enable),
        .cw_data(cw_data),
        .cw_valid(cw_valid),
        .cw_start(cw_start),
        .cw_am(cw_am)
    );

    // Corrected block path
    block_rx u_block_rx (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .fec_data(fec_data),
        .fec_valid(fec_valid),
        .fec_am(fec_am),
        .mac_data(mac_data),
        .mac_valid(mac_valid)
    );

endmodule
