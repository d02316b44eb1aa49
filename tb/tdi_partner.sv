`timescale 1ns/1ps
module tdi_partner (
  input  logic        clk,
  input  logic        tdi_out_valid,
  input  logic [31:0] tdi_out_cell,
  input  logic        tdi_out_symbol_start,
  input  logic        tdi_out_frame_start,
  input  logic        tdi_out_set_start,
  input  logic        tdi_out_bad,
  output logic        tdi_out_credit,
  output logic        tdi_in_valid,
  output logic [31:0] tdi_in_cell,
  output logic        tdi_in_frame_start,
  output logic        tdi_in_set_start,
  input  logic        tdi_in_credit,
  input  logic        tdi_link_up,
  output logic        tdi_peer_up
);
  import l1d_tb_pkg::*;

  localparam int SETTLE = 6;
  localparam int WINDOW = 4;

  // SETTINGS
  int          credit_limit;              // tdi_out credits out at once
  int          settle;                    // cycles of link up before the first grant
  logic        rise_at_edge;              // peer-up rises on a clock edge, with the first grant
  int          credit_percent;            // chance of a grant in a cycle that may grant
  logic        hold;                      // grant nothing
  int          send_percent;              // chance of sending a tdi_in cell when allowed
  logic        allow_overrun;             // cells marked bad after an overrun are accepted
  logic        resync;                    // after our reset the stream may resume at a later symbol
  int          supersede_symbols;         // symbols from the start that may leave superseded
  int          return_min;                // cycles from a set mark on tdi_out to its return, when above 0
  int          return_max;
  int          marks_before_return;       // set marks out on tdi_out before the first returns
  int unsigned seed;
  int unsigned seed_in;

  // STATE
  logic        in_reset;
  logic        stray_credit;
  logic        link_was_ok;
  logic        rise_pending;
  logic        fresh;                     // no tdi_out cell yet in this link session
  int          up_count;
  int          window;
  int          outstanding;
  int          expected;                  // next tdo_vec word
  logic        tail;                      // rest of the symbol superseded
  logic        hunting;                   // waiting to pick up the stream after our reset
  int          cells_seen;
  int          symbols_seen;
  int          set_starts_seen;
  int          superseded_cells;
  int          superseded_symbols;
  int          overrun_cells;
  int          symbol_cells[$];           // cells received of each expected symbol
  int          symbol_bad[$];             // of them marked bad
  int          extra_cells;               // cells past the expected stream
  int          extra_bad;
  int          next_in;                   // next tdi_vec word to send
  int          set_starts_sent;
  longint      set_returns[$];            // earliest cycle for each set mark's return
  int          most_marks_out;            // set marks sent on tdi_out and not yet returned
  int          own_resets;
  int          set_starts_lost;           // set marks held at our resets, never returned
  int          resets_passed;             // tdi.hex cells that waited for a reset
  int          in_credits;
  int          max_in_credits;
  int          in_credit_pulses;
  int          quiet_out;                 // cycles since the last tdi_out cell
  int          in_sent;
  longint      header_end;                // cycle the 32nd header cell was accepted
  logic        header_open;
  logic        header_mark;               // the cell on tdi_in ends a header
  int          header_cycles;
  int          headers_timed;
  longint      in_cycle;
  int          in_up_count;

  initial begin
    credit_limit = 255;
    settle = SETTLE;
    rise_at_edge = 1'b0;
    rise_pending = 1'b0;
    fresh = 1'b0;
    credit_percent = 100;
    hold = 1'b0;
    send_percent = 100;
    allow_overrun = 1'b0;
    resync = 1'b0;
    supersede_symbols = 1 << 30;
    return_min = 0;
    return_max = 0;
    marks_before_return = 0;
    seed = 32'h07d1_0001;
    seed_in = 32'h07d1_0002;
    in_cycle = 0;
    in_up_count = 0;
    in_reset = 1'b1;
    stray_credit = 1'b0;
    tdi_peer_up = 1'b0;
    tdi_out_credit = 1'b0;
    tdi_in_valid = 1'b0;
    tdi_in_cell = '0;
    tdi_in_frame_start = 1'b0;
    tdi_in_set_start = 1'b0;
    link_was_ok = 1'b0;
    up_count = 0;
    window = 0;
    outstanding = 0;
    in_credits = 0;
    max_in_credits = 0;
    in_credit_pulses = 0;
    quiet_out = 0;
    header_cycles = 0;
    headers_timed = 0;
    header_mark = 1'b0;
    header_end = 0;
    restart();
  end

  task automatic restart();
    expected = 1;
    tail = 1'b0;
    hunting = 1'b0;
    cells_seen = 0;
    symbols_seen = 0;
    set_starts_seen = 0;
    superseded_cells = 0;
    superseded_symbols = 0;
    overrun_cells = 0;
    symbol_cells.delete();
    symbol_bad.delete();
    extra_cells = 0;
    extra_bad = 0;
    next_in = 1;
    set_starts_sent = 0;
    set_returns.delete();
    most_marks_out = 0;
    own_resets = 0;
    set_starts_lost = 0;
    resets_passed = 0;
    in_sent = 0;
    in_credit_pulses = 0;
    header_open = 1'b0;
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
    tdi_peer_up = value;
    in_reset = !value;
  endtask

  task automatic own_reset(int cycles, real offset_ns);
    #(offset_ns);
    info($sformatf("tdi: own reset for %0d cycles", cycles));
    set_up(1'b0);
    own_resets++;
    set_starts_lost = set_starts_seen - set_starts_sent;
    repeat (cycles) @(posedge clk);
    #(offset_ns);
    set_up(1'b1);
  endtask

  task automatic short_reset(real length_ns);
    info($sformatf("tdi: own reset for %.1f ns", length_ns));
    set_up(1'b0);
    own_resets++;
    set_starts_lost = set_starts_seen - set_starts_sent;
    #(length_ns);
    set_up(1'b1);
  endtask

  // Credits and cells of an earlier link session no longer count.
  task automatic start_session();
    window = 0;
    outstanding = 0;
    fresh = 1'b1;
  endtask

  function automatic logic done();
    return expected > tdo_count && next_in > tdi_count;
  endfunction

  // The next set mark on tdi_in has been held as long as the de-interleaver holds it.
  function automatic logic set_returned();
    int mark;
    mark = set_starts_sent + set_starts_lost;
    if (set_starts_seen < marks_before_return) return 1'b0;
    return mark >= set_returns.size() || in_cycle >= set_returns[mark];
  endfunction

  function automatic int draw(int low, int high);
    seed = next_random(seed);
    return (high > low) ? low + int'(seed % (high - low + 1)) : low;
  endfunction

  function automatic int draw_in(int low, int high);
    seed_in = next_random(seed_in);
    return (high > low) ? low + int'(seed_in % (high - low + 1)) : low;
  endfunction

  // The symbol that holds word w is followed by a set start, so a set change
  // may supersede its unread cells.
  function automatic logic before_set_start(int w);
    for (int n = w + 1; n <= tdo_count; n++)
      if (tdo_vec[n][32]) return tdo_vec[n][34];
    return 1'b0;
  endfunction

  function automatic string show(logic [35:0] word);
    return $sformatf("%08h bad %b set %b frame %b symbol %b", word[31:0], word[35], word[34], word[33], word[32]);
  endfunction

  // After our own reset the symbol in progress may go on, and the next
  // symbol start may skip symbols.
  function automatic logic pick_up(logic [35:0] got);
    if (expected <= tdo_count && got[34:32] == tdo_vec[expected][34:32]
        && (got[31:0] == tdo_vec[expected][31:0] || got[35])) return 1'b1;
    for (int n = expected + 1; n <= tdo_count; n++) begin
      if (tdo_vec[n][32] && tdo_vec[n][31:0] == got[31:0] && tdo_vec[n][34:33] == got[34:33]) begin
        info($sformatf("tdi: stream picked up at cell %0d, %0d cells skipped", n, n - expected));
        for (int k = expected; k < n; k++) if (tdo_vec[k][34]) set_starts_seen++;
        expected = n;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_cell(logic [35:0] got);
    logic [36:0] want;
    if (hunting && got[32]) begin
      hunting = 1'b0;
      if (!pick_up(got)) begin
        fail({"tdi: after a reset, symbol start matches no later symbol: ", show(got)});
        return;
      end
    end
    if (expected > tdo_count) begin
      extra_cells++;
      if (got[35]) extra_bad++;
      if (!allow_overrun && (got[32] || extra_cells == 1))
        fail({"tdi: tdi_out symbol beyond the expected stream, first cell ", show(got)});
      return;
    end
    want = tdo_vec[expected];
    checks++;
    if (got[32]) begin
      tail = 1'b0;
      symbols_seen++;
      symbol_cells.push_back(0);
      symbol_bad.push_back(0);
    end
    if (symbol_cells.size() > 0) begin
      symbol_cells[symbol_cells.size() - 1]++;
      if (got[35]) symbol_bad[symbol_bad.size() - 1]++;
    end
    if (got[34]) set_starts_seen++;
    if (got[34:32] != want[34:32]) begin
      fail($sformatf("tdi: cell %0d marks: got %s, expected %s", expected, show(got), show(want[35:0])));
    end else if (want[36]) begin
      // data left open by the specification
      if (!got[35]) fail($sformatf("tdi: cell %0d is not marked bad: %s", expected, show(got)));
    end else if (want[35]) begin
      if (got != want[35:0]) fail($sformatf("tdi: cell %0d: got %s, expected %s", expected, show(got), show(want[35:0])));
    end else if (!got[35]) begin
      if (tail) fail($sformatf("tdi: cell %0d after a superseded cell is not bad: %s", expected, show(got)));
      else if (got[31:0] != want[31:0])
        fail($sformatf("tdi: cell %0d: got %s, expected %s", expected, show(got), show(want[35:0])));
    end else if (got[31:0] == 32'h0
                 && (tail || (before_set_start(expected) && symbols_seen <= supersede_symbols))) begin
      if (!tail) begin
        superseded_symbols++;
        info($sformatf("tdi: superseded from cell %0d", expected));
      end
      tail = 1'b1;
      superseded_cells++;
    end else if (allow_overrun) begin
      overrun_cells++;
    end else begin
      fail($sformatf("tdi: cell %0d marked bad: got %s, expected %s", expected, show(got), show(want[35:0])));
    end
    expected++;
  endtask

  // TDI_OUT SIDE
  always @(posedge clk) begin
    logic link_ok;
    logic session;
    logic grant;

    link_ok = tdi_peer_up && tdi_link_up;
    if (!link_ok) begin
      if (link_was_ok) begin
        window = in_reset ? WINDOW : 0;
        if (!in_reset) outstanding = 0;
        if (in_reset && resync) hunting = 1'b1;
        tail = 1'b0;
      end
      up_count = 0;
    end else begin
      if (!link_was_ok) start_session();
      up_count++;
    end
    link_was_ok = link_ok;

    quiet_out = tdi_out_valid ? 0 : quiet_out + 1;
    if (tdi_out_valid) begin
      if (link_ok && !in_reset || window > 0) begin
        if (outstanding == 0) fail("tdi: tdi_out cell without a credit");
        else outstanding--;
        // l1d drops the symbol in flight with the link, so a new session starts with a symbol
        if (link_ok && !in_reset) begin
          if (fresh && !tdi_out_symbol_start)
            fail({"tdi: cell of a dropped link session after the link came up again: ",
                  show({tdi_out_bad, tdi_out_set_start, tdi_out_frame_start, tdi_out_symbol_start, tdi_out_cell})});
          fresh = 1'b0;
        end
        cells_seen++;
        check_cell({tdi_out_bad, tdi_out_set_start, tdi_out_frame_start, tdi_out_symbol_start, tdi_out_cell});
        if (tdi_out_set_start && return_max > 0) set_returns.push_back(in_cycle + draw(return_min, return_max));
        if (set_starts_seen - set_starts_sent - set_starts_lost > most_marks_out)
          most_marks_out = set_starts_seen - set_starts_sent - set_starts_lost;
      end else begin
        fail("tdi: tdi_out cell while the link is down");
      end
    end
    if (window > 0) begin
      window--;
      if (window == 0) outstanding = 0;
    end

    // peer-up rising on this edge opens the session in the same cycle
    session = link_ok && !in_reset;
    if (rise_pending) begin
      rise_pending = 1'b0;
      if (tdi_link_up) begin
        start_session();
        up_count = 1;
        link_was_ok = 1'b1;
        session = 1'b1;
      end
    end

    grant = 1'b0;
    if (session && up_count > settle && !hold && outstanding < credit_limit)
      grant = (credit_percent >= 100) || (draw(0, 99) < credit_percent);
    if (grant) outstanding++;
    tdi_out_credit <= grant || stray_credit;
    stray_credit = 1'b0;
  end

  // TDI_IN SIDE
  always @(posedge clk) begin
    logic link_ok;
    logic [35:0] word;

    in_cycle++;
    link_ok = tdi_peer_up && tdi_link_up;
    if (!link_ok) in_credits = 0;
    in_up_count = link_ok ? in_up_count + 1 : 0;

    if (tdi_in_credit) begin
      in_credit_pulses++;
      if (!link_ok) begin
        if (!in_reset) fail("tdi: tdi_in_credit while the link is down");
      end else begin
        in_credits++;
        if (in_credits > 8) fail($sformatf("tdi: %0d tdi_in credits outstanding", in_credits));
        if (in_credits > max_in_credits) max_in_credits = in_credits;
      end
      if (header_open) begin
        header_open = 1'b0;
        headers_timed++;
        if (int'(in_cycle - header_end) > header_cycles) header_cycles = int'(in_cycle - header_end);
      end
    end

    if (tdi_in_valid) begin
      in_sent++;
      if (header_mark) begin
        header_end = in_cycle;
        header_open = 1'b1;
      end
    end

    tdi_in_valid       <= 1'b0;
    tdi_in_frame_start <= draw_in(0, 1) == 1;
    tdi_in_set_start   <= draw_in(0, 1) == 1;
    seed_in = next_random(seed_in);
    tdi_in_cell        <= seed_in;
    header_mark        <= 1'b0;
    if (link_ok && !in_reset && in_up_count > SETTLE && in_credits > 0 && next_in <= tdi_count) begin
      word = tdi_vec[next_in];
      if ((!word[33] || set_starts_seen > set_starts_sent + set_starts_lost && set_returned()) && (!word[35] || own_resets > resets_passed)
          && (send_percent >= 100 || draw_in(0, 99) < send_percent)) begin
        tdi_in_valid       <= 1'b1;
        tdi_in_cell        <= word[31:0];
        tdi_in_frame_start <= word[32];
        tdi_in_set_start   <= word[33];
        header_mark        <= word[34];
        if (word[33]) set_starts_sent++;
        if (word[35]) resets_passed++;
        in_credits--;
        next_in++;
      end
    end
  end

endmodule
