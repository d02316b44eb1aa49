`timescale 1ns/1ps
module rm_decoder_tb #(
  parameter int LANES = 32
);
  localparam int STEPS = 32768 / LANES;
  localparam int LATENCY_MAX = 64;
  localparam int IDLE_LIMIT = STEPS + LATENCY_MAX;
  localparam int WAITED_LIMIT = 2 * STEPS + LATENCY_MAX;
  localparam int MAPPER_SPACING = 9;     // eq_ cell rate
  localparam int RANDOM_HEADERS = 12;    // per store
  localparam logic [31:0] PN = 32'hB31C_8E57;

  typedef logic [11:0] component_t;
  typedef component_t cells_t [32];
  typedef int order_t [32];
  typedef int values_t [32];

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic        l1h_clear = 1'b0;
  logic        l1h_valid = 1'b0;
  logic [4:0]  l1h_index = 5'd0;
  logic [11:0] l1h_re = 12'd0;
  logic [11:0] l1h_im = 12'd0;
  logic        fh_clear = 1'b0;
  logic        fh_valid = 1'b0;
  logic [4:0]  fh_index = 5'd0;
  logic [11:0] fh_re = 12'd0;
  logic [11:0] fh_im = 12'd0;
  logic        l1h_done;
  logic [15:0] l1h_msg;
  logic        fh_done;
  logic [15:0] fh_msg;

  rm_decoder #(.LANES(LANES)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .l1h_clear (l1h_clear),
    .l1h_valid (l1h_valid),
    .l1h_index (l1h_index),
    .l1h_re    (l1h_re),
    .l1h_im    (l1h_im),
    .fh_clear  (fh_clear),
    .fh_valid  (fh_valid),
    .fh_index  (fh_index),
    .fh_re     (fh_re),
    .fh_im     (fh_im),
    .l1h_done  (l1h_done),
    .l1h_msg   (l1h_msg),
    .fh_done   (fh_done),
    .fh_msg    (fh_msg)
  );

  // REFERENCE
  // Codewords with m0 = 0, indexed by m[15:1], so ascending index is the order of q then l.
  logic [31:0] codewords [32768];
  int          errors = 0;
  string       case_name = "reset";

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0d [%s] cycle %0d: %s", errors, case_name, cycle, text);
  endfunction

  function automatic logic [31:0] encode(input logic [15:0] message);
    /*verilator no_inline_task*/
    int pair_a [10] = '{0, 0, 0, 0, 1, 1, 1, 2, 2, 3};
    int pair_b [10] = '{1, 2, 3, 4, 2, 3, 4, 3, 4, 4};
    logic [31:0] word;
    for (int i = 0; i < 32; i++) begin
      logic [4:0] bits = i[4:0];
      logic value = message[0];
      for (int b = 0; b < 5; b++) value ^= message[1 + b] & bits[b];
      for (int p = 0; p < 10; p++) value ^= message[6 + p] & bits[pair_a[p]] & bits[pair_b[p]];
      word[i] = value;
    end
    return word;
  endfunction

  function automatic int soft_value(input component_t x);
    int shifted = $signed(x) >>> 4;
    if (shifted > 127) return 127;
    if (shifted < -128) return -128;
    return shifted;
  endfunction

  function automatic values_t combine(input cells_t re, input cells_t im);
    /*verilator no_inline_task*/
    values_t y;
    for (int i = 0; i < 32; i++) begin
      int j = (i + 30) % 32;
      y[i] = soft_value(re[i]) + (PN[j] ? -soft_value(im[j]) : soft_value(im[j]));
    end
    return y;
  endfunction

  // Every W(q, l) is formed as the sum of Y minus twice the Y where the codeword has a one.
  // The sums over each byte of the codeword come from tables built once per header.
  function automatic logic [15:0] reference_decode(input values_t y, output int ties);
    int partial [4][256];
    int total = 0;
    int best = -1;
    int best_index = 0;
    int best_w = 0;
    for (int i = 0; i < 32; i++) total += y[i];
    for (int chunk = 0; chunk < 4; chunk++) begin
      partial[chunk][0] = 0;
      for (int value = 1; value < 256; value++) begin
        int low = 0;
        while (!value[low]) low++;
        partial[chunk][value] = partial[chunk][value & (value - 1)] + y[8 * chunk + low];
      end
    end
    ties = 0;
    for (int index = 0; index < 32768; index++) begin
      logic [31:0] word = codewords[index];
      int w = total - 2 * (partial[0][word[7:0]] + partial[1][word[15:8]]
                           + partial[2][word[23:16]] + partial[3][word[31:24]]);
      int magnitude = (w < 0) ? -w : w;
      if (magnitude > best) begin
        best = magnitude;
        best_index = index;
        best_w = w;
        ties = 1;
      end else if (magnitude == best) begin
        ties++;
      end
    end
    return {best_index[14:0], best_w < 0};
  endfunction

  // STORE MIRRORS
  // Index 0 is the L1 store, 1 the FEC-frame store. The mirrors see exactly what the
  // decoder samples, and a store completes in the cycle its 32nd distinct index is written.
  cells_t      mirror_re [2];
  cells_t      mirror_im [2];
  logic [31:0] written [2] = '{32'd0, 32'd0};
  bit          outstanding [2] = '{1'b0, 1'b0};
  bit          waited [2] = '{1'b0, 1'b0};
  int          completed_at [2];
  logic [15:0] expected [2];
  int          expected_ties [2];
  int          completions [2] = '{0, 0};
  int          decisions [2] = '{0, 0};
  int          abandoned [2] = '{0, 0};
  bit          done_before [2] = '{1'b0, 1'b0};
  logic [15:0] sent [2];
  bit          clean [2] = '{1'b0, 1'b0};
  int          tie_headers = 0;
  int          idle_min = 1 << 30;
  int          idle_max = 0;
  int          waited_max = 0;
  int          waited_count = 0;
  int          idle_latency = 0;          // from the first decision on an idle decoder
  int          last_latency [2];
  string       store_name [2] = '{"l1", "fh"};

  function automatic void decide(input int store, input logic [15:0] message);
    int other = 1 - store;
    int latency = cycle - completed_at[store];
    int limit = waited[store] ? WAITED_LIMIT : IDLE_LIMIT;
    if (done_before[store]) fail($sformatf("%s done high in two consecutive cycles", store_name[store]));
    if (!outstanding[store]) begin
      fail($sformatf("%s done with no completed store", store_name[store]));
      return;
    end
    if (outstanding[other]
        && (completed_at[other] < completed_at[store] || (completed_at[other] == completed_at[store] && other == 0)))
      fail($sformatf("%s decided before %s, which completed first", store_name[store], store_name[other]));
    if (message !== expected[store])
      fail($sformatf("%s message %h, expected %h", store_name[store], message, expected[store]));
    if (latency > limit)
      fail($sformatf("%s decision %0d cycles after completion, limit %0d", store_name[store], latency, limit));
    if (!waited[store] && latency < STEPS)
      fail($sformatf("%s decision after %0d cycles, under the %0d steps of %0d lanes", store_name[store],
                     latency, STEPS, LANES));
    if (waited[store]) begin
      waited_count++;
      if (latency > waited_max) waited_max = latency;
    end else begin
      if (latency < idle_min) idle_min = latency;
      if (latency > idle_max) idle_max = latency;
      if (idle_latency == 0) idle_latency = latency;
    end
    $display("decision %s  msg %h  ties %5d  %4d cycles  %s%s", store_name[store], message,
             expected_ties[store], latency, case_name, waited[store] ? " (waited)" : "");
    last_latency[store] = latency;
    outstanding[store] = 1'b0;
    decisions[store]++;
  endfunction

  function automatic void complete(input int store);
    values_t y = combine(mirror_re[store], mirror_im[store]);
    expected[store] = reference_decode(y, expected_ties[store]);
    if (expected_ties[store] > 1) tie_headers++;
    if (clean[store] && expected[store] !== sent[store])
      fail($sformatf("reference gives %h for the noiseless header %h", expected[store], sent[store]));
    completed_at[store] = cycle;
    waited[store] = outstanding[1 - store];
    outstanding[store] = 1'b1;
    completions[store]++;
  endfunction

  // A clear, or a reset, drops a completed store that has not been decided. A cell whose index
  // was written since the last clear is dropped, so a complete store keeps its values.
  function automatic void abandon(input int store);
    if (outstanding[store]) begin
      outstanding[store] = 1'b0;
      abandoned[store]++;
      $display("abandoned %s  %s", store_name[store], case_name);
    end
  endfunction

  function automatic void take(input int store, input logic [4:0] index, input component_t re,
                               input component_t im);
    if (written[store][index]) return;
    mirror_re[store][index] = re;
    mirror_im[store][index] = im;
    written[store][index] = 1'b1;
    if (written[store] == 32'hFFFF_FFFF) complete(store);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int store = 0; store < 2; store++) begin
        abandon(store);
        written[store] = 32'd0;
        done_before[store] = 1'b0;
      end
    end else begin
      // decisions first, on the state before this edge
      if (l1h_done === 1'b1 && fh_done === 1'b1) fail("both done pulses in one cycle");
      if (l1h_done === 1'b1) decide(0, l1h_msg);
      if (fh_done === 1'b1) decide(1, fh_msg);
      if ($isunknown({l1h_done, fh_done})) fail("done is unknown");
      done_before[0] = (l1h_done === 1'b1);
      done_before[1] = (fh_done === 1'b1);

      // writes, L1 store first so that it goes first on a same-cycle completion
      if (l1h_clear) begin
        abandon(0);
        written[0] = 32'd0;
      end
      if (fh_clear) begin
        abandon(1);
        written[1] = 32'd0;
      end
      if (l1h_valid) take(0, l1h_index, l1h_re, l1h_im);
      if (fh_valid) take(1, fh_index, fh_re, fh_im);
    end
  end

  // REFILL RULE
  // The store under decode takes no cell until the decode ends or is abandoned by a clear.
  wire [1:0] store_write = {dut.fh_port[23], dut.l1_port[23]};

  always @(posedge clk) begin
    if (rst_n && dut.busy && !dut.stale && store_write[dut.source_fh])
      fail($sformatf("%s store written during its own decode", store_name[dut.source_fh]));
  end

  // STIMULUS HELPERS
  function automatic order_t in_order();
    order_t order;
    for (int k = 0; k < 32; k++) order[k] = k;
    return order;
  endfunction

  function automatic order_t shuffled();
    /*verilator no_inline_task*/
    order_t order = in_order();
    for (int k = 31; k > 0; k--) begin
      int pick = $urandom_range(0, k);
      int held = order[k];
      order[k] = order[pick];
      order[pick] = held;
    end
    return order;
  endfunction

  function automatic component_t saturate12(input int value);
    if (value > 2047) return 12'h7FF;
    if (value < -2048) return 12'h800;
    return value[11:0];
  endfunction

  function automatic int noise(input int amplitude);
    if (amplitude == 0) return 0;
    return $signed($urandom_range(0, 2 * amplitude)) - amplitude;
  endfunction

  // JOBS
  // Each store has a driver that works through its own queue of headers. A job can wait before
  // it starts, clear the store (alone, or with its first cell as the header tracker does), pause
  // after split_at writes and stop after count writes, and it can hold the queue until the store
  // is decided.
  typedef struct packed {
    logic [383:0] re;           // cell k in bits 12k+11:12k
    logic [383:0] im;
    logic [159:0] order;        // write k in bits 5k+4:5k
    int           delay;
    int           spacing;
    int           split_at;
    int           split_gap;
    int           count;
    logic         clear;
    logic         clear_with_first;
    logic         hold;
    logic         clean;
    logic [15:0]  message;
  } job_t;

  job_t jobs [2][$];
  bit   busy [2] = '{1'b0, 1'b0};

  function automatic job_t new_job(input cells_t re, input cells_t im, input int spacing);
    /*verilator no_inline_task*/
    job_t job;
    for (int k = 0; k < 32; k++) begin
      job.re[12 * k +: 12] = re[k];
      job.im[12 * k +: 12] = im[k];
    end
    job.order = '0;
    job = with_order(job, in_order());
    job.delay = 0;
    job.spacing = spacing;
    job.split_at = 32;
    job.split_gap = 0;
    job.count = 32;
    job.clear = 1'b1;
    job.clear_with_first = 1'b0;
    job.hold = 1'b1;
    job.clean = 1'b0;
    job.message = '0;
    return job;
  endfunction

  function automatic job_t with_order(input job_t job, input order_t order);
    /*verilator no_inline_task*/
    for (int k = 0; k < 32; k++) job.order[5 * k +: 5] = order[k][4:0];
    return job;
  endfunction

  // Cells as the transmitter sends them, I of cell j carrying c_j and Q carrying
  // c_(j+2) mod 32 xor PN[j], at the given level with uniform noise added. Level 2048 is full scale.
  function automatic job_t header_job(input logic [15:0] message, input int level, input int noise_level,
                                      input int spacing);
    /*verilator no_inline_task*/
    cells_t re, im;
    job_t job;
    logic [31:0] word = encode(message);
    for (int j = 0; j < 32; j++) begin
      logic bit_i = word[j];
      logic bit_q = word[(j + 2) % 32] ^ PN[j];
      int level_i = bit_i ? -level : level;
      int level_q = bit_q ? -level : level;
      if (level == 2048) begin
        level_i = bit_i ? -2048 : 2047;
        level_q = bit_q ? -2048 : 2047;
      end
      re[j] = saturate12(level_i + noise(noise_level));
      im[j] = saturate12(level_q + noise(noise_level));
    end
    job = new_job(re, im, spacing);
    job.message = message;
    job.clean = (noise_level == 0);
    return job;
  endfunction

  // Cells that give the combined values directly: Q is zero and I carries 16 Y.
  function automatic job_t value_job(input values_t y, input int spacing);
    /*verilator no_inline_task*/
    cells_t re, im;
    for (int i = 0; i < 32; i++) begin
      re[i] = saturate12(16 * y[i]);
      im[i] = 12'd0;
    end
    return new_job(re, im, spacing);
  endfunction

  // Uniform cells with no codeword behind them, so that every combined value can move the
  // decision. Parts 1 and 2 leave Q or I at zero.
  function automatic job_t noise_job(input int part, input int spacing);
    /*verilator no_inline_task*/
    cells_t re, im;
    for (int j = 0; j < 32; j++) begin
      re[j] = (part == 1) ? 12'd0 : 12'($urandom);
      im[j] = (part == 2) ? 12'd0 : 12'($urandom);
    end
    return new_job(re, im, spacing);
  endfunction

  // Y is k on the positions where every codeword of the set agrees with the first (or, when
  // opposed, where every other one disagrees with it) and zero elsewhere, so the codewords tie
  // at the largest possible magnitude. The others share q with the first (relation 1), or share
  // l and have a q one apart (relation 2), so that ties also fall inside one step.
  function automatic job_t tie_job(input int count, input bit opposed, input int relation, input int spacing);
    /*verilator no_inline_task*/
    logic [31:0] words [3];
    logic [15:0] messages [3];
    values_t y;
    int level = $urandom_range(1, 127);
    messages[0] = 16'($urandom);
    words[0] = encode(messages[0]);
    for (int n = 1; n < count; n++) begin
      do begin
        messages[n] = 16'($urandom);
        if (relation == 1) messages[n][15:6] = messages[0][15:6];
        if (relation == 2) messages[n][15:1] = {messages[0][15:7], ~messages[0][6], messages[0][5:1]};
      end while (messages[n][15:1] == messages[0][15:1]);
      words[n] = encode(messages[n]);
    end
    for (int i = 0; i < 32; i++) begin
      bit keep = 1'b1;
      for (int n = 1; n < count; n++)
        keep &= opposed ? (words[n][i] != words[0][i]) : (words[n][i] == words[0][i]);
      y[i] = keep ? (words[0][i] ? -level : level) : 0;
    end
    return value_job(y, spacing);
  endfunction

  // DRIVERS
  // Idle cycles carry junk that the store must ignore.
  task automatic drive(input int store, input logic valid, input logic [4:0] index, input component_t re,
                       input component_t im);
    if (store == 0) begin
      l1h_valid <= valid;
      l1h_index <= index;
      l1h_re <= re;
      l1h_im <= im;
    end else begin
      fh_valid <= valid;
      fh_index <= index;
      fh_re <= re;
      fh_im <= im;
    end
  endtask

  task automatic set_clear(input int store, input logic value);
    if (store == 0) l1h_clear <= value;
    else fh_clear <= value;
  endtask

  task automatic drive_idle(input int store);
    drive(store, 1'b0, 5'($urandom), 12'($urandom), 12'($urandom));
    set_clear(store, 1'b0);
  endtask

  task automatic run_driver(input int store);
    job_t job;
    forever begin
      while (jobs[store].size() == 0) @(posedge clk);
      busy[store] = 1'b1;
      job = jobs[store].pop_front();
      repeat (job.delay) @(posedge clk);

      if (job.clear) begin
        clean[store] = 1'b0;
        if (!job.clear_with_first) begin
          @(posedge clk);
          set_clear(store, 1'b1);
          @(posedge clk);
          set_clear(store, 1'b0);
        end
      end
      sent[store] = job.message;
      clean[store] = job.clean;

      for (int k = 0; k < job.count; k++) begin
        logic [4:0] index = job.order[5 * k +: 5];
        if (k == job.split_at) begin
          repeat (job.split_gap) begin
            @(posedge clk);
            drive_idle(store);
          end
        end
        @(posedge clk);
        drive(store, 1'b1, index, job.re[12 * index +: 12], job.im[12 * index +: 12]);
        set_clear(store, job.clear && job.clear_with_first && k == 0);
        if (job.spacing > 1) begin
          @(posedge clk);
          drive_idle(store);
          repeat (job.spacing - 2) @(posedge clk);
        end
      end
      if (job.spacing == 1) begin
        @(posedge clk);
        drive_idle(store);
      end

      // one edge lets the mirror record the last write
      if (job.hold) begin
        int guard = 0;
        @(posedge clk);
        while (decisions[store] + abandoned[store] != completions[store] && guard < 4 * WAITED_LIMIT) begin
          @(posedge clk);
          guard++;
        end
        if (decisions[store] + abandoned[store] != completions[store])
          fail($sformatf("%s store never decided", store_name[store]));
      end
      busy[store] = 1'b0;
    end
  endtask

  initial run_driver(0);
  initial run_driver(1);

  task automatic wait_idle();
    do @(posedge clk);
    while (jobs[0].size() != 0 || jobs[1].size() != 0 || busy[0] || busy[1]);
  endtask

  function automatic void push(input int store, input job_t job);
    jobs[store].push_back(job);
  endfunction

  // CASES
  task automatic case_isolated();
    case_name = "isolated";
    push(0, header_job(16'h0000, 1024, 0, MAPPER_SPACING));
    wait_idle();
    push(1, header_job(16'hFFFF, 1024, 0, 1));
    wait_idle();
    push(0, header_job(16'hA5C3, 2048, 0, MAPPER_SPACING));
    wait_idle();
    push(1, header_job(16'h5A3C, 2048, 0, 1));
    wait_idle();
  endtask

  // The L1 cells arrive at the mapper rate and complete about half a decode after the other store.
  task automatic case_collisions();
    int l1_cells = 32 * MAPPER_SPACING;
    job_t job;
    case_name = "l1_during_fh";
    push(1, header_job($urandom, 800, 300, 1));
    job = header_job($urandom, 800, 300, MAPPER_SPACING);
    job.delay = 34 + ((STEPS / 2 > l1_cells) ? STEPS / 2 - l1_cells : 0);
    push(0, job);
    wait_idle();

    case_name = "fh_during_l1";
    push(0, header_job($urandom, 800, 300, MAPPER_SPACING));
    job = header_job($urandom, 800, 300, 1);
    job.delay = l1_cells + STEPS / 2 - 34;
    push(1, job);
    wait_idle();
  endtask

  task automatic case_same_cycle();
    case_name = "same_cycle";
    push(0, header_job($urandom, 700, 400, 1));
    push(1, header_job($urandom, 700, 400, 1));
    wait_idle();
    push(0, header_job($urandom, 700, 400, MAPPER_SPACING));
    push(1, header_job($urandom, 700, 400, MAPPER_SPACING));
    wait_idle();
  endtask

  // An L1 header written out of index order with a long pause, while FEC-frame headers are
  // decoded back to back, completes in the middle of the third. A partial header cleared
  // before completion must be forgotten.
  task automatic case_split();
    job_t job;
    case_name = "split_l1";
    job = with_order(header_job($urandom, 900, 200, MAPPER_SPACING), shuffled());
    job.count = 13;
    job.hold = 1'b0;
    push(0, job);
    wait_idle();
    job = with_order(header_job($urandom, 900, 200, MAPPER_SPACING), shuffled());
    job.split_at = 19;
    job.split_gap = 5 * STEPS / 2 - 200;
    push(0, job);
    repeat (3) push(1, header_job($urandom, 900, 300, 1));
    wait_idle();

    case_name = "split_fh";
    job = with_order(header_job($urandom, 900, 200, 1), shuffled());
    job.count = 31;
    job.hold = 1'b0;
    push(1, job);
    job = with_order(header_job($urandom, 900, 200, 3), shuffled());
    job.split_at = 25;
    job.split_gap = STEPS + 37;
    push(1, job);
    wait_idle();
  endtask

  // Each store reloads the moment its decision appears, so every completion finds the decoder
  // busy with the other store.
  task automatic case_back_to_back();
    job_t job;
    case_name = "back_to_back";
    repeat (4) push(1, header_job($urandom, 600, 500, 1));
    job = header_job($urandom, 600, 500, 1);
    job.delay = 40;
    push(0, job);
    repeat (2) push(0, header_job($urandom, 600, 500, 1));
    wait_idle();
  endtask

  // Each store fills while the decoder has long been idle and is decided exactly as late as the
  // first isolated header. The header arrives cyclically wrapped, from a random cell to cell 31
  // and then from cell 0 after a pause, as the mapper sends it when the tuning window starts
  // inside the header. FEC-frame headers clear with their first cell, as the tracker does.
  function automatic job_t wrapped(input job_t job, input int wrap);
    /*verilator no_inline_task*/
    order_t order;
    for (int k = 0; k < 32; k++) order[k] = (wrap + k) % 32;
    job = with_order(job, order);
    job.split_at = 32 - wrap;
    return job;
  endfunction

  task automatic case_idle_fill();
    case_name = "idle_fill";
    for (int n = 0; n < 4; n++) begin
      int store = n % 2;
      int decided = decisions[store];
      job_t job = wrapped(header_job($urandom, 900, 250, store ? 1 : MAPPER_SPACING), $urandom_range(1, 31));
      job.delay = 3 * STEPS;
      job.split_gap = 2 * STEPS + $urandom_range(0, 500);
      job.clear_with_first = (store == 1);
      push(store, job);
      wait_idle();
      if (decisions[store] != decided + 1)
        fail($sformatf("%s store filled while idle was not decided", store_name[store]));
      else if (last_latency[store] != idle_latency)
        fail($sformatf("%s decided %0d cycles after completion, an isolated header %0d", store_name[store],
                       last_latency[store], idle_latency));
    end
  endtask

  // The other store receives all of its cells, first to last, while a decode runs: FEC-frame cells
  // in shuffled order every cycle during an L1 decode, then L1 cells at the mapper rate during an
  // FEC-frame decode.
  task automatic case_fill_during_other();
    int waited = waited_count;
    job_t job;
    case_name = "fill_during_other";
    push(0, header_job($urandom, 800, 300, MAPPER_SPACING));
    job = with_order(header_job($urandom, 800, 300, 1), shuffled());
    job.clear_with_first = 1'b1;
    job.delay = 32 * MAPPER_SPACING + 40;
    push(1, job);
    wait_idle();
    push(1, header_job($urandom, 800, 300, 1));
    job = header_job($urandom, 800, 300, MAPPER_SPACING);
    job.delay = 48;
    push(0, job);
    wait_idle();
    if (waited_count != waited + 2)
      fail($sformatf("%0d of 2 headers filled during the other decode waited", waited_count - waited));
  endtask

  // Both stores complete in the same cycle, in the same shuffled order, the FEC-frame store
  // cleared with its first cell and so started two cycles later.
  task automatic case_same_cycle_shuffled();
    order_t order = shuffled();
    job_t job;
    case_name = "same_cycle_shuffled";
    for (int n = 0; n < 2; n++) begin
      push(0, with_order(header_job($urandom, 700, 400, 1), order));
      job = with_order(header_job($urandom, 700, 400, 1), order);
      job.clear_with_first = 1'b1;
      job.delay = 2;
      push(1, job);
      wait_idle();
      if (completed_at[0] != completed_at[1])
        fail($sformatf("stores completed at cycles %0d and %0d", completed_at[0], completed_at[1]));
    end
  endtask

  // An L1 header wrapped at a random cell, with a pause of one and a half decodes at the wrap,
  // while FEC-frame headers are decoded back to back.
  task automatic case_split_wrap();
    job_t job;
    case_name = "split_wrap";
    job = wrapped(header_job($urandom, 900, 200, MAPPER_SPACING), $urandom_range(1, 31));
    job.split_gap = 3 * STEPS / 2;
    push(0, job);
    repeat (3) begin
      job = header_job($urandom, 900, 300, 1);
      job.clear_with_first = 1'b1;
      push(1, job);
    end
    wait_idle();
  endtask

  // Cells and clears for a store whose own decode runs. Cells without a clear are dropped, so the
  // decision is the first header's. A clear abandons the decode, which then reports nothing, and
  // the header after the clear is decided in its place. A clear in the cycle of the done pulse
  // comes too late to withhold it.
  task automatic expect_counts(input int store, input int decided, input int dropped);
    if (decisions[store] != decided || abandoned[store] != dropped)
      fail($sformatf("%s: %0d decided and %0d abandoned, expected %0d and %0d", store_name[store], decisions[store],
                     abandoned[store], decided, dropped));
  endtask

  task automatic case_own_decode();
    for (int store = 0; store < 2; store++) begin
      int spacing = store ? 1 : MAPPER_SPACING;
      int decided = decisions[store];
      int dropped = abandoned[store];
      job_t job;

      case_name = "own_cells";
      job = header_job($urandom, 900, 200, spacing);
      job.hold = 1'b0;
      push(store, job);
      job = with_order(header_job($urandom, 900, 200, 1), shuffled());
      job.clear = 1'b0;
      job.delay = STEPS / 4;
      push(store, job);
      wait_idle();
      expect_counts(store, decided + 1, dropped);

      case_name = "repeated_cells";
      job = with_order(header_job($urandom, 900, 200, spacing), shuffled());
      job.count = 31;
      job.hold = 1'b0;
      push(store, job);
      job = with_order(header_job($urandom, 900, 200, spacing), shuffled());
      job.clear = 1'b0;
      push(store, job);
      wait_idle();
      expect_counts(store, decided + 2, dropped);

      case_name = "own_clear";
      job = header_job($urandom, 900, 200, spacing);
      job.hold = 1'b0;
      push(store, job);
      job = header_job($urandom, 900, 200, spacing);
      job.clear_with_first = (store == 1);
      job.delay = STEPS / 4;
      push(store, job);
      wait_idle();
      expect_counts(store, decided + 3, dropped + 1);

      // At a falling edge the cycle count names the rising edge that comes next, in either simulator.
      case_name = "clear_at_done";
      for (int offset = -2; offset <= 1; offset++) begin
        int count = completions[store];
        int target;
        job = header_job($urandom, 900, 200, spacing);
        job.hold = 1'b0;
        push(store, job);
        do @(negedge clk);
        while (completions[store] == count);
        target = completed_at[store] + idle_latency + offset;
        do @(negedge clk);
        while (cycle != target);
        set_clear(store, 1'b1);
        @(negedge clk);
        set_clear(store, 1'b0);
        repeat (LATENCY_MAX) @(posedge clk);
        if (offset < 0) dropped++;
        else decided++;
        expect_counts(store, decided + 3, dropped + 1);
      end
    end
  endtask

  // A store that completes during the other decode and is cleared before its own starts is
  // never decoded.
  task automatic case_clear_waiting();
    int decided = decisions[0];
    int dropped = abandoned[0];
    int count = completions[0];
    job_t job;
    case_name = "clear_waiting";
    job = header_job($urandom, 900, 200, 1);
    job.hold = 1'b0;
    push(1, job);
    job = header_job($urandom, 900, 200, 1);
    job.hold = 1'b0;
    job.delay = 40;
    push(0, job);
    do @(posedge clk);
    while (completions[0] == count);
    repeat (STEPS / 4) @(posedge clk);
    set_clear(0, 1'b1);
    @(posedge clk);
    set_clear(0, 1'b0);
    wait_idle();
    repeat (WAITED_LIMIT) @(posedge clk);
    expect_counts(0, decided, dropped + 1);
  endtask

  // A core reset in the middle of an L1 decode, with the FEC-frame store partly written. Nothing
  // is decided from before the reset, the FEC-frame cells that follow it do not complete the
  // store, and clean headers decode afterwards.
  task automatic case_reset();
    int count = completions[0];
    int decided = decisions[0] + decisions[1];
    job_t job;
    case_name = "reset_in_decode";
    job = header_job($urandom, 900, 200, MAPPER_SPACING);
    job.hold = 1'b0;
    push(0, job);
    job = with_order(header_job($urandom, 900, 200, 1), shuffled());
    job.split_at = 20;
    job.split_gap = 32 * MAPPER_SPACING + 3 * STEPS;
    push(1, job);
    do @(posedge clk);
    while (completions[0] == count);
    repeat (STEPS / 2) @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    wait_idle();
    repeat (WAITED_LIMIT) @(posedge clk);
    if (decisions[0] + decisions[1] != decided) fail("a decision came from before the reset");

    case_name = "after_reset";
    push(0, header_job(16'h3C5A, 1024, 0, MAPPER_SPACING));
    wait_idle();
    push(1, header_job(16'hC3A5, 1024, 0, 1));
    wait_idle();
    if (decisions[0] + decisions[1] != decided + 2) fail("clean headers after the reset were not decided");
  endtask

  task automatic case_ties();
    values_t zero;
    case_name = "ties";
    for (int i = 0; i < 32; i++) zero[i] = 0;
    push(1, value_job(zero, 1));
    wait_idle();
    for (int n = 0; n < 18; n++) begin
      int store = n % 2;
      push(store, tie_job(2 + (n % 5 == 4), n % 2, (n / 2) % 3, store ? 1 : MAPPER_SPACING));
      wait_idle();
    end
  endtask

  // Combined values of +-2^k at every position leave many codewords tied at the largest
  // magnitude. A value bit stuck at either level then moves the decision in about half of
  // the headers, so each weight gets eight.
  task automatic case_bit_weights();
    case_name = "bit_weights";
    for (int weight = 0; weight < 7; weight++) begin
      for (int n = 0; n < 8; n++) begin
        int store = n % 2;
        values_t y;
        for (int i = 0; i < 32; i++) y[i] = $urandom_range(0, 1) ? (1 << weight) : -(1 << weight);
        push(store, value_job(y, store ? 1 : MAPPER_SPACING));
        wait_idle();
      end
    end
  endtask

  task automatic case_noise();
    case_name = "noise";
    for (int n = 0; n < 24; n++) begin
      int store = n % 2;
      push(store, noise_job(n % 3, store ? 1 : MAPPER_SPACING));
      wait_idle();
    end
  endtask

  task automatic case_random();
    case_name = "random";
    for (int store = 0; store < 2; store++) begin
      repeat (RANDOM_HEADERS) begin
        int level = $urandom_range(64, 2048);
        job_t job = header_job($urandom, level, $urandom_range(0, 2 * level),
                               store ? $urandom_range(1, 3) : MAPPER_SPACING);
        job.delay = $urandom_range(0, 2 * STEPS);
        push(store, job);
      end
    end
    wait_idle();
  endtask

  // SEQUENCE
  int seed = 1;
  int watchdog_cycles;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int index = 0; index < 32768; index++) codewords[index] = encode({index[14:0], 1'b0});
    $display("rm_decoder bench: LANES %0d, %0d steps a header, seed %0d", LANES, STEPS, seed);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    case_isolated();
    case_idle_fill();
    case_collisions();
    case_fill_during_other();
    case_same_cycle();
    case_same_cycle_shuffled();
    case_split();
    case_split_wrap();
    case_back_to_back();
    case_own_decode();
    case_clear_waiting();
    case_reset();
    case_ties();
    case_bit_weights();
    case_noise();
    case_random();
    case_name = "end";
    repeat (WAITED_LIMIT) @(posedge clk);

    if (completions[0] != decisions[0] + abandoned[0] || completions[1] != decisions[1] + abandoned[1])
      fail("a completed store was neither decided nor abandoned");
    if (tie_headers < 19) fail($sformatf("only %0d headers had tied correlations", tie_headers));
    $display("decisions: %0d L1, %0d FEC-frame, %0d waited, %0d with tied correlations", decisions[0],
             decisions[1], waited_count, tie_headers);
    $display("abandoned: %0d L1, %0d FEC-frame, in a run of %0d cycles", abandoned[0], abandoned[1], cycle);
    $display("latency LANES %0d: idle %0d to %0d cycles (limit %0d), waited at most %0d (limit %0d)", LANES,
             idle_min, idle_max, IDLE_LIMIT, waited_max, WAITED_LIMIT);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    watchdog_cycles = 400 * STEPS + 200000;
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
