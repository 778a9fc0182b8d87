// Ring input register with frame tracking.
// The frame position on ring_in is followed in every cycle, through a ring
// reset too, so that node 0 and the partitions only ever see whole frames.
// A frame whose header arrives while the ring reset is high, or that the
// reset cuts, is replaced by idle flits to its end.
module ring_input (
    input  wire       clk,
    input  wire       rst,
    input  wire [7:0] flit_in,
    output reg  [7:0] flit_out
);

    // Frame position
    // Four idle flits in a row always end at a frame boundary, because a
    // header is never zero. That is what finds the boundary after power-up,
    // so these flops need no reset.
    reg [3:0] idle_run;
    reg [2:0] position;

    wire boundary = (&idle_run) | (position == 3'd0);
    wire header = boundary & flit_in[7];

    always @(posedge clk) begin
        idle_run <= {idle_run[2:0], flit_in == 8'h00};
    end

    always @(posedge clk) begin
        if (header) begin
            position <= 3'd1;
        end else if (boundary | (position == 3'd4)) begin
            position <= 3'd0;
        end else begin
            position <= position + 3'd1;
        end
    end

    // Whole frames only
    reg passing;

    always @(posedge clk) begin
        if (rst) begin
            passing <= 1'b0;
        end else if (boundary) begin
            passing <= header;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            flit_out <= 8'h00;
        end else if (boundary) begin
            flit_out <= flit_in;
        end else if (passing) begin
            flit_out <= flit_in;
        end else begin
            flit_out <= 8'h00;
        end
    end

endmodule
