`timescale 1ns/1ps
module preamble_writer_tb;
  localparam int CELL_SPACING = 9;       // mapper cell rate
  localparam int START_LEAD = 8;         // first cell after a symbol start
  localparam int WRITE_SPACING = 3;
  localparam int SYMBOL_SLOTS = 2808;
  localparam int STORE_CELLS = 4608;
  localparam int LATENCY_LIMIT = 2 * CELL_SPACING;   // two cell periods from the deciding input
  localparam int RANDOM_PREAMBLES = 40;
  localparam int ERRORS_SHOWN = 20;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic        pre_start = 1'b0;
  logic        pre_done = 1'b0;
  logic [1:0]  pre_num_symbols = 2'd0;
  logic        pre_valid = 1'b0;
  logic [1:0]  pre_symbol = 2'd0;
  logic [11:0] pre_slot = 12'd0;
  logic [11:0] pre_re = 12'd0;
  logic [11:0] pre_im = 12'd0;
  logic [7:0]  pre_csi = 8'd0;
  wire         pw_valid;
  wire  [10:0] pw_word;
  wire  [29:0] pw_data;
  wire         pw_symbol_start;
  wire         pw_preamble_done;
  wire  [1:0]  pw_num_symbols;

  preamble_writer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pre_start        (pre_start),
    .pre_done         (pre_done),
    .pre_num_symbols  (pre_num_symbols),
    .pre_valid        (pre_valid),
    .pre_symbol       (pre_symbol),
    .pre_slot         (pre_slot),
    .pre_re           (pre_re),
    .pre_im           (pre_im),
    .pre_csi          (pre_csi),
    .pw_valid         (pw_valid),
    .pw_word          (pw_word),
    .pw_data          (pw_data),
    .pw_symbol_start  (pw_symbol_start),
    .pw_preamble_done (pw_preamble_done),
    .pw_num_symbols   (pw_num_symbols)
  );

  // REFERENCE
  // Every cell and symbol event adds what the store must see to the expected queue, in order.
  // The words flushed at a symbol's end may leave in either order.
  typedef struct {
    bit          mark;                   // symbol start or preamble end, else a word
    bit          flush;
    int          word;
    logic [29:0] data;
    logic [2:0]  lanes;
    bit          first;
    bit          done;
    logic [1:0]  num;
    int          due;                    // cycle of the input that decided it
    string       source;
  } item_t;

  typedef struct {
    bit          valid;
    int          word;
    logic [29:0] data;
    logic [2:0]  lanes;
    bit          first;
  } word_t;

  item_t expected [$];
  word_t open_word = '{default: 0};
  word_t held_word = '{default: 0};
  bit    fresh = 1'b1;
  int    errors = 0;
  string case_name = "reset";

  int    writes = 0;
  int    flushes = 0;
  int    partial_writes = 0;
  int    repeated_writes = 0;
  int    marks = 0;
  int    cells_sent = 0;
  int    cells_dropped = 0;
  int    latency_max = 0;
  int    spacing_min = 1 << 30;
  int    last_write = -1;
  bit    symbol_words [int];

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("ERROR %0d [%s] cycle %0d: %s", errors, case_name, cycle, text);
  endfunction

  function automatic logic [3:0] quantize(input logic [11:0] x);
    int value = $signed(x);
    value = value >>> 7;
    if (value > 7) value = 7;
    if (value < -8) value = -8;
    return value[3:0];
  endfunction

  function automatic logic [1:0] csi_code(input logic [7:0] csi);
    if (csi < 16) return 2'd0;
    if (csi < 64) return 2'd1;
    if (csi < 128) return 2'd2;
    return 2'd3;
  endfunction

  // the reader's cell layout: I in bits 3:0, Q in 7:4, CSI code in 9:8
  function automatic logic [9:0] cell_value(input logic [11:0] re, input logic [11:0] im, input logic [7:0] csi);
    return {csi_code(csi), quantize(im), quantize(re)};
  endfunction

  function automatic void push_word(input word_t word, input bit flush);
    item_t item = '{default: 0};
    item.word = word.word;
    item.data = word.data;
    item.lanes = word.lanes;
    item.flush = flush;
    if (symbol_words.exists(word.word)) repeated_writes++;
    symbol_words[word.word] = 1'b1;
    item.due = cycle;
    item.source = case_name;
    expected.push_back(item);
  endfunction

  function automatic void push_mark(input bit first, input bit done, input logic [1:0] num);
    item_t item = '{default: 0};
    item.mark = 1'b1;
    item.first = first;
    item.done = done;
    item.num = num;
    item.due = cycle;
    item.source = case_name;
    expected.push_back(item);
  endfunction

  // The symbol's first word, left incomplete, waits for the cyclic wrap or the symbol's end.
  // Any other word is written when full or when a cell goes to another word.
  function automatic void model_cell(input int symbol, input int slot, input logic [9:0] value);
    int address = SYMBOL_SLOTS * symbol + slot;
    int word = address / 3;
    int lane = address % 3;
    if (symbol > 1 || address >= STORE_CELLS) begin
      cells_dropped++;
      return;
    end

    if (open_word.valid && open_word.word != word) begin
      if (open_word.first) held_word = open_word;
      else push_word(open_word, 1'b0);
      open_word.valid = 1'b0;
    end

    if (!open_word.valid) begin
      open_word = '{valid: 1'b1, word: word, data: 30'd0, lanes: 3'b000, first: fresh};
      if (held_word.valid && held_word.word == word) begin
        open_word.data = held_word.data;
        open_word.lanes = held_word.lanes;
        held_word.valid = 1'b0;
      end
    end
    open_word.data[10 * lane +: 10] = value;
    open_word.lanes[lane] = 1'b1;
    fresh = 1'b0;

    if (open_word.lanes == 3'b111) begin
      push_word(open_word, 1'b0);
      open_word.valid = 1'b0;
    end
  endfunction

  function automatic void model_event(input bit first, input bit done, input logic [1:0] num);
    if (open_word.valid) push_word(open_word, 1'b1);
    if (held_word.valid) push_word(held_word, 1'b1);
    open_word.valid = 1'b0;
    held_word.valid = 1'b0;
    fresh = 1'b1;
    symbol_words.delete();
    if (first || done) push_mark(first, done, num);
  endfunction

  // CHECKS
  function automatic void take_write(input int word, input logic [29:0] data);
    int found = -1;
    if (expected.size() == 0 || expected[0].mark) begin
      fail($sformatf("unexpected write of word %0d data %h", word, data));
      return;
    end
    if (expected[0].flush) begin
      for (int k = 0; k < expected.size() && expected[k].flush && !expected[k].mark; k++)
        if (expected[k].word == word && expected[k].data == data) begin
          found = k;
          break;
        end
      if (found < 0) begin
        fail($sformatf("word %0d data %h, expected a flush of word %0d data %h (%s)", word, data,
                       expected[0].word, expected[0].data, expected[0].source));
        expected.delete(0);
        return;
      end
      flushes++;
    end else begin
      found = 0;
      if (expected[0].word != word || expected[0].data !== data)
        fail($sformatf("word %0d data %h, expected word %0d data %h (%s)", word, data, expected[0].word,
                       expected[0].data, expected[0].source));
    end
    if (!expected[found].flush && expected[found].lanes != 3'b111) partial_writes++;
    if (cycle - expected[found].due > latency_max) latency_max = cycle - expected[found].due;
    expected.delete(found);
    writes++;
  endfunction

  function automatic void take_mark(input bit first, input bit done, input logic [1:0] num);
    if (expected.size() == 0 || !expected[0].mark) begin
      if (expected.size() == 0) fail($sformatf("unexpected mark, start %b end %b", first, done));
      else fail($sformatf("mark (start %b end %b) before word %0d data %h (%s)", first, done, expected[0].word,
                          expected[0].data, expected[0].source));
      return;
    end
    if (expected[0].first != first || expected[0].done != done)
      fail($sformatf("mark start %b end %b, expected start %b end %b", first, done, expected[0].first,
                     expected[0].done));
    if (done && num !== expected[0].num)
      fail($sformatf("preamble end with %0d symbols, expected %0d", num, expected[0].num));
    expected.delete(0);
    marks++;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({pw_valid, pw_symbol_start, pw_preamble_done})) fail("an output strobe is unknown");
      if (pw_valid === 1'b1) begin
        if (last_write >= 0) begin
          if (cycle - last_write < WRITE_SPACING)
            fail($sformatf("writes %0d cycles apart, at least %0d required", cycle - last_write, WRITE_SPACING));
          if (cycle - last_write < spacing_min) spacing_min = cycle - last_write;
        end
        last_write = cycle;
        take_write(pw_word, pw_data);
      end
      if (pw_symbol_start === 1'b1 || pw_preamble_done === 1'b1)
        take_mark(pw_symbol_start, pw_preamble_done, pw_num_symbols);
      if (expected.size() != 0 && cycle - expected[0].due > LATENCY_LIMIT) begin
        if (expected[0].mark) fail($sformatf("mark start %b end %b missing after %0d cycles", expected[0].first,
                                             expected[0].done, LATENCY_LIMIT));
        else fail($sformatf("word %0d data %h (%s) not written within %0d cycles", expected[0].word,
                            expected[0].data, expected[0].source, LATENCY_LIMIT));
        expected.delete(0);
      end
    end
  end

  // STIMULUS
  // Idle cycles carry junk on the cell fields, which the writer must ignore.
  task automatic idle_fields();
    pre_slot <= 12'($urandom);
    pre_re <= 12'($urandom);
    pre_im <= 12'($urandom);
    pre_csi <= 8'($urandom);
  endtask

  task automatic send_cell(input int symbol, input int slot, input logic [11:0] re, input logic [11:0] im,
                           input logic [7:0] csi, input int gap);
    pre_valid <= 1'b1;
    pre_symbol <= symbol[1:0];
    pre_slot <= slot[11:0];
    pre_re <= re;
    pre_im <= im;
    pre_csi <= csi;
    model_cell(symbol, slot, cell_value(re, im, csi));
    cells_sent++;
    @(posedge clk);
    pre_valid <= 1'b0;
    idle_fields();
    repeat (gap - 1) @(posedge clk);
  endtask

  task automatic send_random(input int symbol, input int slot);
    send_cell(symbol, slot, 12'($urandom), 12'($urandom), 8'($urandom),
              ($urandom_range(0, 3) == 0) ? CELL_SPACING : $urandom_range(CELL_SPACING, CELL_SPACING + 6));
  endtask

  task automatic send_slots(input int symbol, input int slots [$]);
    foreach (slots[k]) send_random(symbol, slots[k]);
  endtask

  task automatic send_cyclic(input int symbol, input int first_slot, input int count);
    for (int k = 0; k < count; k++) send_random(symbol, (first_slot + k) % SYMBOL_SLOTS);
  endtask

  task automatic start_symbol(input int symbol);
    pre_start <= 1'b1;
    pre_symbol <= symbol[1:0];
    pre_num_symbols <= 2'($urandom);
    model_event(symbol == 0, 1'b0, 2'd0);
    @(posedge clk);
    pre_start <= 1'b0;
    repeat (START_LEAD - 1) @(posedge clk);
  endtask

  task automatic end_preamble(input logic [1:0] count);
    pre_done <= 1'b1;
    pre_num_symbols <= count;
    model_event(1'b0, 1'b1, count);
    @(posedge clk);
    pre_done <= 1'b0;
    repeat (CELL_SPACING) @(posedge clk);
  endtask

  // CASES
  task automatic case_aligned();
    case_name = "aligned";
    start_symbol(0);
    send_cyclic(0, 0, 30);
    start_symbol(1);
    send_cyclic(1, 0, 15);
    end_preamble(2'd2);
  endtask

  // Symbols that start inside a word, at lane 1 and at lane 2, with the wrap a few cells later.
  task automatic case_wrap();
    case_name = "wrap_lane1";
    start_symbol(0);
    send_slots(0, '{1000, 1001, 1002, 1003, 1004, 1005, 1006, 1007, 1008, 1009, 1010, 995, 996, 997, 998, 999});
    case_name = "wrap_lane2";
    start_symbol(0);
    send_slots(0, '{2807, 0, 1, 2, 3, 2805, 2806});
    start_symbol(1);
    send_slots(1, '{1001, 1002, 1003, 1004, 1005, 999, 1000});
    end_preamble(2'd2);
  endtask

  // Whole symbols as the mapper sends them. Symbol 1 keeps slots 0 to 1,799.
  task automatic case_full();
    case_name = "full_symbol0";
    start_symbol(0);
    send_cyclic(0, 1234, SYMBOL_SLOTS);
    case_name = "full_symbol1";
    start_symbol(1);
    send_cyclic(1, 700, SYMBOL_SLOTS);
    end_preamble(2'd2);
  endtask

  // Breaks in the store addresses leave words incomplete in the middle of a symbol. Word 1 is
  // left twice, so it is written twice, each time with only the lanes of its own visit.
  task automatic case_breaks();
    case_name = "breaks";
    start_symbol(0);
    send_slots(0, '{0, 1, 2, 3, 4, 9, 10, 11, 13, 20, 5, 30, 31, 40});
    end_preamble(2'd1);

    case_name = "breaks_after_wrap";
    start_symbol(0);
    send_slots(0, '{601, 602, 603, 604, 608, 612, 613, 614, 600, 615, 621});
    start_symbol(1);
    send_slots(1, '{6, 7, 12, 16, 17, 18, 19});
    end_preamble(2'd2);
  endtask

  // A first word that starts at lane 0 with a gap is held as well, and a symbol can end with
  // both an open and a held word.
  task automatic case_held();
    case_name = "held_lane0";
    start_symbol(0);
    send_slots(0, '{0, 1, 6, 7, 8, 2, 9});
    case_name = "two_flushes";
    start_symbol(1);
    send_slots(1, '{301, 302, 303, 304});
    end_preamble(2'd2);
    case_name = "single_cell";
    start_symbol(0);
    send_slots(0, '{1502});
    start_symbol(1);
    send_slots(1, '{3, 4, 9, 10, 11});
    end_preamble(2'd2);
  endtask

  // Cells above store address 4,607 and cells of symbols 2 and 3 are not stored.
  task automatic case_dropped();
    case_name = "dropped";
    start_symbol(0);
    send_cyclic(0, 2800, 9);
    start_symbol(1);
    send_slots(1, '{1795, 1796, 1797, 1798, 1799, 1800, 1801, 2807, 1802, 1794});
    start_symbol(2);
    send_cyclic(2, 0, 7);
    start_symbol(3);
    send_cyclic(3, 100, 4);
    end_preamble(2'd2);
    case_name = "dropped_open";
    start_symbol(1);
    send_slots(1, '{1798, 1799, 1800, 1803, 2000});
    end_preamble(2'd1);
  endtask

  // Quantizer edges: re >>> 7 from -16 to 15 saturated to -8..7, CSI codes at 16, 64 and 128.
  task automatic case_quantize();
    logic [11:0] levels [14] = '{12'h7FF, 12'h800, 12'd1023, 12'd1024, 12'd895, 12'd896, 12'd127, 12'd128,
                                 12'hFFF, 12'hF80, 12'hF7F, 12'hC00, 12'hBFF, 12'd0};
    logic [7:0]  weights [8] = '{8'd0, 8'd15, 8'd16, 8'd63, 8'd64, 8'd127, 8'd128, 8'd255};
    case_name = "quantize";
    start_symbol(0);
    for (int k = 0; k < 42; k++)
      send_cell(0, 30 + k, levels[k % 14], levels[(5 * k + 3) % 14], weights[k % 8], CELL_SPACING);
    end_preamble(2'd1);
  endtask

  // Random preambles: each symbol walks its slots cyclically from a random start, skips some
  // and goes back now and then to a slot that it skipped.
  task automatic random_symbol(input int symbol);
    bit used [SYMBOL_SLOTS];
    int skipped [$];
    int slot = $urandom_range(0, SYMBOL_SLOTS - 1);
    int count = $urandom_range(1, 120);
    start_symbol(symbol);
    for (int k = 0; k < count; k++) begin
      int pick = slot;
      if (skipped.size() != 0 && $urandom_range(0, 9) == 0) begin
        int index = $urandom_range(0, skipped.size() - 1);
        pick = skipped[index];
        skipped.delete(index);
      end else begin
        slot = (slot + 1) % SYMBOL_SLOTS;
        if ($urandom_range(0, 5) == 0) begin
          repeat ($urandom_range(1, 7)) begin
            if (!used[slot]) skipped.push_back(slot);
            slot = (slot + 1) % SYMBOL_SLOTS;
          end
        end
      end
      if (!used[pick]) begin
        used[pick] = 1'b1;
        send_random(symbol, pick);
      end
    end
  endtask

  task automatic case_random();
    case_name = "random";
    for (int preamble = 0; preamble < RANDOM_PREAMBLES; preamble++) begin
      int symbols = $urandom_range(1, 3);
      for (int symbol = 0; symbol < symbols; symbol++) random_symbol(symbol);
      end_preamble(symbols > 2 ? 2'd2 : 2'(symbols));
      repeat ($urandom_range(0, 20)) @(posedge clk);
    end
  endtask

  // MAIN
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("preamble_writer bench: seed %0d", seed);
    idle_fields();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    case_aligned();
    case_wrap();
    case_breaks();
    case_held();
    case_dropped();
    case_quantize();
    case_full();
    case_random();
    case_name = "end";
    repeat (4 * LATENCY_LIMIT) @(posedge clk);

    if (expected.size() != 0) fail($sformatf("%0d expected writes or marks never came", expected.size()));
    if (partial_writes == 0 || repeated_writes == 0 || flushes == 0)
      fail("no incomplete, repeated or flushed word was written");
    $display("cells: %0d sent, %0d not stored", cells_sent, cells_dropped);
    $display("writes: %0d, %0d left incomplete within a symbol, %0d flushed at a symbol's end", writes,
             partial_writes, flushes);
    $display("words written twice in one symbol: %0d expected", repeated_writes);
    $display("marks: %0d; latency at most %0d cycles (limit %0d); writes at least %0d cycles apart", marks,
             latency_max, LATENCY_LIMIT, spacing_min);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (cycle >= 400000);
    fail("watchdog: run longer than 400000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
