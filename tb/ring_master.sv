// Register ring master of the pcs_rx testbench
`timescale 1ns/1ps

module ring_master (
  input  logic       ring_clk,
  output logic [7:0] ring_in,
  input  logic [7:0] ring_out
);
  import pcs_rx_tb_pkg::*;

  localparam int RING_LATENCY = 11;

  typedef struct {
    bit [7:0] flit;
    int tag;
    bit header;
  } slot_t;

  typedef struct {
    int tag;
    longint arrival;
    bit [7:0] flits [5];
  } frame_t;

  slot_t sending [$];
  frame_t travelling [$];
  bit [7:0] returned [int][5];
  bit lost [int];
  longint cycle = 0;
  localparam int RESET_EDGES = 4;
  int next_tag = 0;
  bit allow_drops = 0;
  bit whole_drops = 0;
  bit allow_cuts = 0;
  int drop_left = 0;
  int broken_frames = 0;
  string first_broken = "";
  bit [7:0] capture [5];
  int capture_count = 0;
  frame_t current;
  longint sent_frames = 0;

  // Flits go out and are sampled 1 ns after each ring edge
  initial begin
    slot_t slot;
    ring_in = 8'h00;
    forever begin
      @(posedge ring_clk);
      #1;
      cycle++;
      receive(ring_out);
      if (sending.size() > 0) begin
        slot = sending.pop_front();
        ring_in = slot.flit;
        if (slot.header) begin
          frame_t frame;
          frame.tag = slot.tag;
          frame.arrival = cycle + RING_LATENCY;
          frame.flits[0] = slot.flit;
          for (int i = 1; i < 5; i++)
            frame.flits[i] = sending[i - 1].flit;
          travelling.push_back(frame);
          sent_frames++;
        end
      end
      else begin
        ring_in = 8'h00;
      end
    end
  end

  task automatic receive(input logic [7:0] flit);
    // The ring reset passes two synchroniser flops in the top and reaches the
    // partitions' ring registers one edge later, so ring_out is defined from
    // the fourth ring edge after power-up.
    if (cycle <= RESET_EDGES)
      return;
    if ($isunknown(flit))
      fail("ring_out is unknown");
    if (capture_count > 0) begin
      capture[5 - capture_count] = flit;
      capture_count--;
      if (capture_count == 0)
        finish_frame();
      return;
    end
    if (drop_left > 0) begin
      drop_left--;
      if (flit != 8'h00 && whole_drops)
        note_broken($sformatf("ring frame %0d dropped in part: flit %0d came back as %h", current.tag,
                              4 - drop_left, flit));
      return;
    end
    if (travelling.size() > 0 && travelling[0].arrival == cycle) begin
      current = travelling.pop_front();
      if (flit == 8'h00 && allow_drops) begin
        lost[current.tag] = 1;
        drop_left = 4;
        return;
      end
      capture[0] = flit;
      capture_count = 4;
      return;
    end
    if (flit != 8'h00 && !allow_drops)
      fail($sformatf("ring_out shows %h outside any frame", flit));
    if (flit != 8'h00 && whole_drops)
      note_broken($sformatf("ring_out shows %h outside any frame", flit));
  endtask

  // With whole_drops set, a dropped frame must leave as five idle flits. Faults are kept
  // for the test to report, so that its register checks come first.
  function automatic void note_broken(string message);
    if (broken_frames == 0)
      first_broken = message;
    broken_frames++;
  endfunction

  // A frame that a ring reset cut inside the ring comes back as sent up to a flit, then as 0x00
  function automatic bit cut_frame();
    int kept = 5;
    while (kept > 0 && capture[kept - 1] == 8'h00)
      kept--;
    if (kept == 5 || kept == 0)
      return 0;
    for (int i = 0; i < kept; i++)
      if (capture[i] != current.flits[i] && (current.flits[0][6] || i < 2))
        return 0;
    return 1;
  endfunction

  task automatic finish_frame();
    bit write = current.flits[0][6];
    if (allow_cuts && cut_frame()) begin
      lost[current.tag] = 1;
      return;
    end
    if (capture[0] != current.flits[0] || capture[1] != current.flits[1])
      fail($sformatf("ring frame came back as %h %h, sent %h %h", capture[0], capture[1],
                     current.flits[0], current.flits[1]));
    if (write && (capture[2] != current.flits[2] || capture[3] != current.flits[3]))
      fail("ring write frame came back with its data changed");
    if (capture[4][7:1] != 7'd0)
      fail($sformatf("ring status flit %h has bits other than done", capture[4]));
    returned[current.tag] = capture;
  endtask

  task automatic post(input bit write, input int node, input int address, input int data, output int tag);
    slot_t slot;
    tag = next_tag;
    next_tag++;
    slot.tag = tag;
    slot.header = 1;
    slot.flit = {1'b1, write, 2'b00, 4'(node)};
    sending.push_back(slot);
    slot.header = 0;
    slot.flit = 8'(address);
    sending.push_back(slot);
    slot.flit = write ? 8'(data) : 8'h00;
    sending.push_back(slot);
    slot.flit = write ? 8'(data >> 8) : 8'h00;
    sending.push_back(slot);
    slot.flit = 8'h00;
    sending.push_back(slot);
  endtask

  // done is 0 for a frame that found no node; dropped for one lost in a ring reset
  task automatic collect(input int tag, output bit done, output int data, output bit dropped);
    while (!returned.exists(tag) && !lost.exists(tag))
      @(posedge ring_clk);
    dropped = lost.exists(tag);
    done = 0;
    data = 0;
    if (!dropped) begin
      done = returned[tag][4][0];
      data = {returned[tag][3], returned[tag][2]};
      returned.delete(tag);
    end
    else begin
      lost.delete(tag);
    end
  endtask

  int queued_writes [$];

  task automatic queue_write(input int node, input int address, input int data);
    int tag;
    post(1, node, address, data, tag);
    queued_writes.push_back(tag);
  endtask

  task automatic finish_writes();
    while (queued_writes.size() > 0) begin
      int tag = queued_writes.pop_front();
      bit done;
      bit dropped;
      int echo;
      collect(tag, done, echo, dropped);
      if (!done)
        fail($sformatf("ring write frame %0d not done", tag));
    end
  endtask

  task automatic write(input int node, input int address, input int data);
    int tag;
    bit done;
    bit dropped;
    int echo;
    post(1, node, address, data, tag);
    collect(tag, done, echo, dropped);
    if (!done)
      fail($sformatf("ring write to node %0d address %h not done", node, address));
  endtask

  task automatic read(input int node, input int address, output int data);
    int tag;
    bit done;
    bit dropped;
    post(0, node, address, 0, tag);
    collect(tag, done, data, dropped);
    if (!done)
      fail($sformatf("ring read of node %0d address %h not done", node, address));
  endtask

  typedef struct {
    int tag;
    int node;
    int address;
    int mask;
    int value;
  } check_t;

  check_t queued_checks [$];

  task automatic queue_expect(input int node, input int address, input int mask, input int value);
    check_t check;
    post(0, node, address, 0, check.tag);
    check.node = node;
    check.address = address;
    check.mask = mask;
    check.value = value;
    queued_checks.push_back(check);
  endtask

  task automatic finish_expects();
    while (queued_checks.size() > 0) begin
      check_t check = queued_checks.pop_front();
      bit done;
      bit dropped;
      int data;
      collect(check.tag, done, data, dropped);
      if (!done)
        fail($sformatf("ring read of node %0d address %h not done", check.node, check.address));
      if ((data & check.mask) != (check.value & check.mask))
        fail($sformatf("node %0d register %h reads %h, expected %h under mask %h", check.node, check.address,
                       data, check.value, check.mask));
    end
  endtask

  task automatic expect_value(input int node, input int address, input int mask, input int value);
    int data;
    read(node, address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("node %0d register %h reads %h, expected %h under mask %h", node, address, data,
                     value, mask));
  endtask
endmodule
