`timescale 1ns/1ps
module dmp_partner (
  input  logic        clk,
  input  logic        dmp_valid,
  input  logic [31:0] dmp_cell,
  input  logic        dmp_frame_start,
  input  logic [2:0]  dmp_mod,
  input  logic [2:0]  dmp_cod,
  input  logic        dmp_fec_type,
  output logic        dmp_credit,
  input  logic        dmp_link_up,
  output logic        dmp_peer_up
);
  import l1d_tb_pkg::*;

  localparam int SETTLE = 6;
  localparam int WINDOW = 4;
  localparam int TAKE_SPACING = 9;        // the demapper takes one cell in nine cycles at most

  // SETTINGS
  int          depth;                     // cell buffer, and so the most credits out at once
  int          settle;                    // cycles of link up before the first grant
  logic        rise_at_edge;              // peer-up rises on a clock edge, with the first grant
  int          stall_percent;             // chance that a take slot is skipped
  logic        resync;                    // after our reset the stream resumes at a later frame
  int unsigned seed;

  // STATE
  logic        in_reset;
  logic        stray_credit;
  logic        link_was_ok;
  logic        rise_pending;
  logic        fresh;                     // no dmp cell yet in this link session
  int          up_count;
  int          window;
  int          outstanding;
  int          buffered;
  int          take_wait;
  int          expected;
  logic        hunting;
  logic        loose;                     // after a tdi link drop the stream may continue or skip frames
  int          cells_seen;
  int          frames_seen;
  int          frames_after_reset;
  int          quiet;                     // cycles since the last dmp cell

  initial begin
    depth = 8;
    settle = SETTLE;
    rise_at_edge = 1'b0;
    rise_pending = 1'b0;
    fresh = 1'b0;
    stall_percent = 10;
    resync = 1'b0;
    seed = 32'h0d3b_0001;
    in_reset = 1'b1;
    stray_credit = 1'b0;
    dmp_peer_up = 1'b0;
    dmp_credit = 1'b0;
    link_was_ok = 1'b0;
    up_count = 0;
    window = 0;
    outstanding = 0;
    buffered = 0;
    take_wait = 0;
    quiet = 0;
    restart();
  end

  task automatic restart();
    expected = 1;
    hunting = 1'b0;
    loose = 1'b0;
    cells_seen = 0;
    frames_seen = 0;
    frames_after_reset = 0;
  endtask

  // A rise at an edge lands just after it, so that l1d samples it together
  // with the grant made on that edge.
  task automatic set_up(logic value);
    if (value && rise_at_edge) begin
      @(negedge clk);
      rise_pending = 1'b1;
      @(posedge clk);
      #(0.01);
    end
    dmp_peer_up = value;
    in_reset = !value;
  endtask

  task automatic own_reset(int cycles, real offset_ns);
    #(offset_ns);
    info($sformatf("dmp: own reset for %0d cycles", cycles));
    set_up(1'b0);
    repeat (cycles) @(posedge clk);
    #(offset_ns);
    set_up(1'b1);
  endtask

  // Credits and cells of an earlier link session no longer count.
  task automatic start_session();
    window = 0;
    outstanding = 0;
    fresh = 1'b1;
  endtask

  function automatic logic done();
    return expected > dmp_count;
  endfunction

  function automatic int draw(int low, int high);
    seed = next_random(seed);
    return (high > low) ? low + int'(seed % (high - low + 1)) : low;
  endfunction

  function automatic string show(logic [39:0] word);
    return $sformatf("%08h frame %b mod %0d cod %0d fec_type %b", word[31:0], word[32], word[35:33], word[38:36], word[39]);
  endfunction

  // Find a later frame that starts with this cell.
  function automatic logic pick_up(logic [39:0] got);
    if (!got[32]) return 1'b0;
    for (int n = expected; n <= dmp_count; n++) begin
      if (dmp_vec[n] == got) begin
        if (n != expected) info($sformatf("dmp: stream picked up at cell %0d, %0d cells skipped", n, n - expected));
        expected = n;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // After our own reset the next cell must start a frame, any later one.
  // After a tdi link drop the frame in progress may go on, and the next
  // frame start may skip frames.
  task automatic check_cell(logic [39:0] got);
    if (hunting || (loose && got[32])) begin
      if (!pick_up(got)) begin
        fail({"dmp: after a reset, cell matches no later frame start: ", show(got)});
        return;
      end
      hunting = 1'b0;
      loose = 1'b0;
      frames_after_reset = 0;
    end
    checks++;
    if (got[32]) begin
      frames_seen++;
      frames_after_reset++;
    end
    if (expected > dmp_count) fail({"dmp: cell beyond the expected stream: ", show(got)});
    else if (got != dmp_vec[expected])
      fail($sformatf("dmp: cell %0d: got %s, expected %s", expected, show(got), show(dmp_vec[expected])));
    expected++;
  endtask

  // LINK, CREDITS AND CELLS
  always @(posedge clk) begin
    logic link_ok;
    logic session;
    logic grant;

    link_ok = dmp_peer_up && dmp_link_up;
    if (!link_ok) begin
      if (link_was_ok) begin
        window = in_reset ? WINDOW : 0;
        if (!in_reset) outstanding = 0;
        if (in_reset) begin
          buffered = 0;
          if (resync) hunting = 1'b1;
        end
      end
      up_count = 0;
    end else begin
      if (!link_was_ok) start_session();
      up_count++;
    end
    link_was_ok = link_ok;

    quiet = dmp_valid ? 0 : quiet + 1;
    if (dmp_valid) begin
      if (link_ok && !in_reset || window > 0) begin
        if (outstanding == 0) begin
          fail("dmp: cell without a credit");
        end else begin
          outstanding--;
          if (!in_reset) begin
            buffered++;
            if (buffered > depth) fail($sformatf("dmp: buffer overflow, %0d cells", buffered));
          end
        end
        // the frame in flight is dropped with the link, so a new session starts with a frame
        if (link_ok && !in_reset) begin
          if (fresh && !dmp_frame_start)
            fail({"dmp: cell of a dropped link session after the link came up again: ",
                  show({dmp_fec_type, dmp_cod, dmp_mod, dmp_frame_start, dmp_cell})});
          fresh = 1'b0;
          cells_seen++;
          check_cell({dmp_fec_type, dmp_cod, dmp_mod, dmp_frame_start, dmp_cell});
        end
      end else begin
        fail("dmp: cell while the link is down");
      end
    end
    if (window > 0) begin
      window--;
      if (window == 0) outstanding = 0;
    end

    // demapper pace
    if (take_wait > 0) begin
      take_wait--;
    end else if (buffered > 0 && !in_reset) begin
      if (draw(0, 99) >= stall_percent) begin
        buffered--;
        take_wait = TAKE_SPACING - 1;
      end
    end

    // peer-up rising on this edge opens the session in the same cycle
    session = link_ok && !in_reset;
    if (rise_pending) begin
      rise_pending = 1'b0;
      if (dmp_link_up) begin
        start_session();
        up_count = 1;
        link_was_ok = 1'b1;
        session = 1'b1;
      end
    end

    grant = 1'b0;
    if (session && up_count > settle && outstanding + buffered < depth) grant = 1'b1;
    if (grant) outstanding++;
    dmp_credit <= grant || stray_credit;
    stray_credit = 1'b0;
  end

endmodule
