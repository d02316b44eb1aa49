`timescale 1ns/1ps
module eq_source (
  input  logic        clk,
  input  int          fec_quiet,          // cycles since the FEC partner last had a block in hand
  output logic        eq_valid,
  output logic        eq_symbol_start,
  output logic        eq_preamble,
  output logic [11:0] eq_bin,
  output logic [11:0] eq_re,
  output logic [11:0] eq_im,
  output logic [7:0]  eq_csi,
  output logic        eq_noise
);
  import l1d_tb_pkg::*;

  // SETTINGS
  int          spacing;                   // cycles from cell to cell, at least 9
  int          jitter;                    // extra cycles drawn 0..jitter per cell
  int          gap_max;                   // guard gap drawn 0..gap_max before a symbol
  int          hold_margin;               // FEC quiet cycles needed before a data symbol
  int          noise_percent;             // eq_noise drawn at random in place of the file's flag
  int unsigned seed;

  // STATE
  logic        running;
  logic        stray;                     // one random cell on the next edge
  int          next_word;
  int          wait_cycles;
  logic        gap_done;
  int          data_symbols_started;
  int          preambles_started;
  int          hold_cycles;
  int          last_bin;                  // bin of the last cell sent
  logic        after_data;                // the last symbol started was a data symbol

  initial begin
    spacing = 9;
    jitter = 0;
    gap_max = 24;
    hold_margin = 8000;
    noise_percent = 0;
    seed = 32'h0e0e_0001;
    running = 1'b0;
    stray = 1'b0;
    next_word = 1;
    wait_cycles = 0;
    gap_done = 1'b0;
    data_symbols_started = 0;
    preambles_started = 0;
    hold_cycles = 0;
    last_bin = 0;
    after_data = 1'b0;
    eq_valid = 1'b0;
    eq_symbol_start = 1'b0;
    eq_preamble = 1'b0;
    eq_bin = '0;
    eq_re = '0;
    eq_im = '0;
    eq_csi = '0;
    eq_noise = 1'b0;
  end

  task automatic start();
    next_word = 1;
    wait_cycles = 4;
    gap_done = 1'b0;
    data_symbols_started = 0;
    preambles_started = 0;
    after_data = 1'b0;
    running = 1'b1;
  endtask

  // Replay from a word without restarting the counters.
  task automatic start_at(int word);
    next_word = word;
    wait_cycles = 4;
    gap_done = 1'b0;
    after_data = 1'b0;
    running = 1'b1;
  endtask

  task automatic stop();
    running = 1'b0;
  endtask

  function automatic logic finished();
    return !running && next_word > eq_count;
  endfunction

  // CELL PACING
  always @(posedge clk) begin
    logic [47:0] word;
    int unsigned draw;

    seed = next_random(seed);
    draw = seed;
    eq_valid        <= 1'b0;
    eq_symbol_start <= draw[0];
    eq_preamble     <= draw[1];
    eq_noise        <= draw[2];
    eq_bin          <= draw[14:3];
    eq_re           <= draw[26:15];
    eq_im           <= {draw[31:27], draw[6:0]};
    eq_csi          <= draw[22:15];

    if (stray) begin
      stray <= 1'b0;
      eq_valid <= 1'b1;
    end else if (running) begin
      if (wait_cycles > 0) begin
        wait_cycles <= wait_cycles - 1;
      end else if (next_word > eq_count) begin
        running <= 1'b0;
      end else begin
        word = eq_vec[next_word];
        if (word[44] && !gap_done) begin
          seed = next_random(seed);
          wait_cycles <= (gap_max > 0) ? int'(seed % (gap_max + 1)) : 0;
          gap_done <= 1'b1;
        end else if (word[44] && !word[45] && after_data && fec_quiet < hold_margin) begin
          // A data symbol after a data symbol waits while an L1 block is in
          // the FEC partner, so that the block's set is taken at this symbol
          // as the model assumes, however slowly the partner answers.
          hold_cycles <= hold_cycles + 1;
        end else begin
          eq_valid        <= 1'b1;
          eq_noise        <= word[46];
          eq_preamble     <= word[45];
          eq_symbol_start <= word[44];
          eq_bin          <= word[43:32];
          eq_csi          <= word[31:24];
          eq_im           <= word[23:12];
          eq_re           <= word[11:0];
          next_word       <= next_word + 1;
          last_bin        <= int'(word[43:32]);
          if (noise_percent > 0) begin
            seed = next_random(seed);
            eq_noise <= (seed % 100) < noise_percent;
          end
          if (word[44]) begin
            gap_done <= 1'b0;
            after_data <= !word[45];
            if (word[45]) preambles_started <= preambles_started + 1;
            else data_symbols_started <= data_symbols_started + 1;
          end
          seed = next_random(seed);
          wait_cycles <= spacing - 1 + ((jitter > 0) ? int'(seed % (jitter + 1)) : 0);
        end
      end
    end
  end

endmodule
