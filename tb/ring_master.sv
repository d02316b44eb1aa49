`timescale 1ns/1ps
module ring_master (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);
  import l1d_tb_pkg::*;

  localparam int         LATENCY = 8;
  localparam logic [5:0] NODE    = 6'd1;
  localparam int         SETTLE  = 3;     // ring cycles the node needs after its reset is released

  // SETTINGS
  int          foreign_percent;           // chance of a foreign packet in an idle cycle
  int unsigned seed;

  // TRANSMIT QUEUE
  logic [8:0]  tx_byte [0:63];
  int          tx_head;
  int          tx_tail;

  // HISTORY OF RING_IN, BY RING CYCLE
  logic [8:0]  history [0:31];
  logic [2:0]  position [0:31];           // 0 passes, 1..4 byte of an addressed request
  logic        usable [0:31];             // the node was out of reset when it took the byte
  logic        written [0:31];            // the byte belongs to a write request
  longint      ring_cycle;
  int          up_count;
  int          parse_left;
  logic        parse_write;
  logic        parse_usable;

  // RESPONSES
  int          requests;                  // addressed requests queued
  int          responses;                 // addressed requests answered or lost
  logic [7:0]  response_data;
  logic [7:0]  response_status;
  logic        response_lost;
  logic [7:0]  pending_data;
  int          data_byte_seen;            // addressed B2 bytes taken by the node so far
  int          passed_bytes;

  initial begin
    foreign_percent = 3;
    seed = 32'h0a1b_0001;
    tx_head = 0;
    tx_tail = 0;
    ring_cycle = 0;
    up_count = 0;
    parse_left = 0;
    parse_write = 1'b0;
    parse_usable = 1'b0;
    requests = 0;
    responses = 0;
    response_data = '0;
    response_status = '0;
    response_lost = 1'b0;
    pending_data = '0;
    data_byte_seen = 0;
    passed_bytes = 0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    for (int i = 0; i < 32; i++) begin
      history[i] = '0;
      position[i] = '0;
      usable[i] = 1'b0;
      written[i] = 1'b0;
    end
  end

  function automatic int draw(int low, int high);
    seed = next_random(seed);
    return (high > low) ? low + int'(seed % (high - low + 1)) : low;
  endfunction

  function automatic void push(logic frame, logic [7:0] value);
    tx_byte[tx_tail % 64] = {frame, value};
    tx_tail++;
  endfunction

  // A packet that the node must pass unchanged: another node, or an idle or
  // response packet for this node.
  function automatic void push_foreign();
    logic [1:0] op;
    logic [5:0] node;
    op = 2'(draw(0, 3));
    node = 6'(draw(0, 63));
    if (node == NODE && (op == 2'd1 || op == 2'd2)) node = NODE + 6'd1;
    push(1'b1, {op, node});
    for (int i = 0; i < 3; i++) push(1'b0, 8'(draw(0, 255)));
  endfunction

  // One register access; status 8'hff means the response never formed
  // because the node was in reset.
  task automatic access(input logic write, input logic [7:0] addr, input logic [7:0] data,
                        output logic [7:0] read_data, output logic [7:0] status);
    int number;
    int waited;
    while (tx_head != tx_tail) @(posedge clk_ring);
    number = requests + 1;
    requests++;
    push(1'b1, {write ? 2'd2 : 2'd1, NODE});
    push(1'b0, addr);
    push(1'b0, write ? data : 8'(draw(0, 255)));
    push(1'b0, 8'(draw(0, 255)));
    waited = 0;
    while (responses < number && waited < 64) begin
      @(posedge clk_ring);
      waited++;
    end
    if (responses < number) begin
      fail($sformatf("ring: no response to the access of 0x%02h", addr));
      responses = number;
      status = 8'hfe;
      read_data = '0;
    end else begin
      status = response_lost ? 8'hff : response_status;
      read_data = response_data;
    end
  endtask

  // DRIVE, RECORD AND COMPARE
  always @(posedge clk_ring) begin
    int slot;
    int back;
    logic [8:0] sent;
    logic [8:0] want;
    logic [8:0] got;

    ring_cycle++;
    up_count = rst_ring_n ? up_count + 1 : 0;

    // record what the node takes at this edge
    slot = int'(ring_cycle % 32);
    sent = {ring_in_frame, ring_in_data};
    history[slot] = sent;
    usable[slot] = (up_count > SETTLE);
    position[slot] = 3'd0;
    written[slot] = 1'b0;
    if (sent[8]) begin
      parse_left = 0;
      if (sent[5:0] == NODE && (sent[7:6] == 2'd1 || sent[7:6] == 2'd2)) begin
        position[slot] = 3'd1;
        parse_left = 3;
        parse_write = (sent[7:6] == 2'd2);
        parse_usable = usable[slot];
        written[slot] = parse_write;
      end
    end else if (parse_left > 0) begin
      position[slot] = 3'd5 - 3'(parse_left);
      parse_left--;
      usable[slot] = usable[slot] && parse_usable;
      written[slot] = parse_write;
      if (position[slot] == 3'd3) data_byte_seen++;
    end

    // compare what left the node with what it took LATENCY edges ago
    back = int'((ring_cycle - LATENCY) % 32);
    want = history[back];
    got = {ring_out_frame, ring_out_data};
    if (ring_cycle > LATENCY + 1 && usable[back] && up_count > LATENCY + SETTLE) begin
      checks++;
      case (position[back])
        3'd0: begin
          passed_bytes++;
          if (got !== want) fail($sformatf("ring: passed byte %03h left as %03h", want, got));
        end
        3'd1: if (got !== {1'b1, 2'd3, NODE}) fail($sformatf("ring: response byte 0 is %03h", got));
        3'd2: begin
          if (got !== {1'b0, want[7:0]}) fail($sformatf("ring: response address %03h for 0x%02h", got, want[7:0]));
        end
        3'd3: begin
          pending_data = got[7:0];
          if (got[8] !== 1'b0) fail("ring: frame flag on response byte 2");
          if (written[back] && got[7:0] !== want[7:0])
            fail($sformatf("ring: write response carries 0x%02h, written 0x%02h", got[7:0], want[7:0]));
        end
        3'd4: begin
          if (got[8] !== 1'b0 || got[7:0] > 8'h03) fail($sformatf("ring: response status %03h", got));
          response_data = pending_data;
          response_status = got[7:0];
          response_lost = 1'b0;
          responses++;
        end
        default: ;
      endcase
    end else if (position[back] == 3'd4) begin
      response_data = got[7:0];
      response_status = 8'hff;
      response_lost = 1'b1;
      responses++;
    end

    // drive the next byte
    if (tx_head == tx_tail && draw(0, 99) < foreign_percent) push_foreign();
    if (tx_head != tx_tail) begin
      {ring_in_frame, ring_in_data} <= tx_byte[tx_head % 64];
      tx_head++;
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data  <= 8'(draw(0, 255));
    end
  end

endmodule
