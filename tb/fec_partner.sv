`timescale 1ns/1ps
module fec_partner (
  input  logic        clk,
  input  logic        fec_llr_valid,
  input  logic [19:0] fec_llr,
  input  logic        fec_llr_last,
  output logic        fec_llr_credit,
  output logic        fec_bit_valid,
  output logic [7:0]  fec_bit,
  output logic        fec_bit_first,
  output logic        fec_bit_last,
  output logic        fec_bit_error,
  input  logic        fec_link_up,
  output logic        fec_peer_up,
  output int          quiet               // cycles without a block in hand
);
  import l1d_tb_pkg::*;

  localparam int SETTLE = 6;              // cycles after link up before credits
  localparam int WINDOW = 4;              // cycles l1d may still send after our reset

  // SETTINGS
  int          credit_limit;
  int          settle;                    // cycles of link up before the first grant
  logic        rise_at_edge;              // peer-up rises on a clock edge, with the first grant
  logic        stalls;                    // random credit and byte pacing
  logic        resync;                    // a stream may match a later one after a loss
  int          delay_min;
  int          delay_max;
  int unsigned seed;

  // STATE
  logic        in_reset;
  logic        stray_beat;
  logic        stray_credit;
  logic        link_was_ok;
  logic        rise_pending;
  int          up_count;
  int          window;
  int          outstanding;
  int          open_cycles;
  int          closed_cycles;
  logic [19:0] codeword [0:LLR_BEATS-1];
  int          beat_count;
  int          next_stream;
  int          queue [0:15];
  int          queue_head;
  int          queue_tail;
  longint      queue_time [0:15];
  logic        returning;
  int          return_block;
  int          return_byte;
  int          return_gap;
  int          returned;
  int          lost;
  int          beats_total;
  longint      block_done [0:MAX_BLOCKS-1];

  initial begin
    credit_limit = 255;
    settle = SETTLE;
    rise_at_edge = 1'b0;
    rise_pending = 1'b0;
    stalls = 1'b0;
    resync = 1'b0;
    delay_min = 40;
    delay_max = 400;
    seed = 32'h0fec_0001;
    in_reset = 1'b1;
    stray_beat = 1'b0;
    stray_credit = 1'b0;
    fec_peer_up = 1'b0;
    fec_llr_credit = 1'b0;
    fec_bit_valid = 1'b0;
    fec_bit = '0;
    fec_bit_first = 1'b0;
    fec_bit_last = 1'b0;
    fec_bit_error = 1'b0;
    quiet = 1 << 30;
    link_was_ok = 1'b0;
    up_count = 0;
    window = 0;
    outstanding = 0;
    open_cycles = 0;
    closed_cycles = 0;
    restart();
  end

  // Forget every stream and block, as at the start of a case.
  task automatic restart();
    beat_count = 0;
    next_stream = 0;
    queue_head = 0;
    queue_tail = 0;
    returning = 1'b0;
    return_block = 0;
    return_byte = 0;
    return_gap = 0;
    returned = 0;
    lost = 0;
    beats_total = 0;
    for (int b = 0; b < MAX_BLOCKS; b++) block_done[b] = -1;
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
    fec_peer_up = value;
    in_reset = !value;
  endtask

  task automatic own_reset(int cycles, real offset_ns);
    #(offset_ns);
    info($sformatf("fec: own reset for %0d cycles", cycles));
    set_up(1'b0);
    repeat (cycles) @(posedge clk);
    #(offset_ns);
    set_up(1'b1);
  endtask

  function automatic logic done();
    return next_stream >= llr_streams && beat_count == 0 && queue_head == queue_tail && !returning;
  endfunction

  function automatic int draw(int low, int high);
    seed = next_random(seed);
    return (high > low) ? low + int'(seed % (high - low + 1)) : low;
  endfunction

  // Compare a finished codeword with stream s, returning the first differing beat or -1.
  function automatic int first_mismatch(int s);
    for (int n = 0; n < LLR_BEATS; n++)
      if (codeword[n] !== llr_vec[1 + s * LLR_BEATS + n]) return n;
    return -1;
  endfunction

  // A cut codeword is abandoned by both sides, so its stream counts as lost.
  task automatic drop_blocks(string why);
    if (beat_count > 0) begin
      info($sformatf("fec: codeword cut after %0d beats (%s)", beat_count, why));
      next_stream++;
      lost++;
    end
    beat_count = 0;
    if (returning) begin
      info($sformatf("fec: block %0d cut after %0d bytes (%s)", return_block, return_byte, why));
      lost++;
    end
    lost += queue_tail - queue_head;
    queue_head = queue_tail;
    returning = 1'b0;
  endtask

  task automatic finish_codeword();
    int match;
    int mismatch;
    match = -1;
    if (next_stream >= llr_streams) begin
      fail($sformatf("fec: codeword %0d beyond the %0d expected", next_stream + 1, llr_streams));
      return;
    end
    mismatch = first_mismatch(next_stream);
    if (mismatch < 0) begin
      match = next_stream;
    end else if (resync) begin
      for (int s = next_stream + 1; s < llr_streams && match < 0; s++)
        if (first_mismatch(s) < 0) match = s;
    end
    checks++;
    if (match < 0) begin
      fail($sformatf("fec: stream %0d beat %0d: LLR 0x%05h, expected 0x%05h",
                     next_stream, mismatch, codeword[mismatch], llr_vec[1 + next_stream * LLR_BEATS + mismatch]));
      match = next_stream;
    end else if (match != next_stream) begin
      info($sformatf("fec: resynchronised on stream %0d after %0d lost", match, match - next_stream));
      lost += match - next_stream;
    end
    next_stream = match + 1;
    queue[queue_tail % 16] = match;
    queue_time[queue_tail % 16] = cycle + draw(delay_min, delay_max);
    queue_tail++;
  endtask

  // LINK, CREDITS, BEATS AND BLOCKS
  always @(posedge clk) begin
    logic link_ok;
    logic session;
    logic grant;
    logic [11:0] word;

    link_ok = fec_peer_up && fec_link_up;

    // link state
    if (!link_ok) begin
      if (link_was_ok) begin
        drop_blocks(in_reset ? "FEC reset" : "l1d link down");
        window = in_reset ? WINDOW : 0;
        if (!in_reset) outstanding = 0;
      end
      up_count = 0;
    end else begin
      if (!link_was_ok) begin
        window = 0;
        outstanding = 0;
      end
      up_count++;
    end
    link_was_ok = link_ok;

    // beats
    if (fec_llr_valid) begin
      if (link_ok && !in_reset || window > 0) begin
        if (outstanding == 0) fail("fec: fec_llr beat without a credit");
        else outstanding--;
      end else begin
        fail("fec: fec_llr beat while the link is down");
      end
      if (link_ok && window == 0) begin
        for (int lane = 0; lane < 4; lane++)
          if (fec_llr[lane*5 +: 5] == 5'b10000) fail($sformatf("fec: LLR of -16 at beat %0d", beat_count));
        if (fec_llr_last !== (beat_count == LLR_BEATS - 1))
          fail($sformatf("fec: fec_llr_last is %b at beat %0d", fec_llr_last, beat_count));
        codeword[beat_count] = fec_llr;
        beat_count++;
        beats_total++;
        if (beat_count == LLR_BEATS) begin
          beat_count = 0;
          finish_codeword();
        end
      end
    end
    if (window > 0) begin
      window--;
      if (window == 0) outstanding = 0;
    end

    // credits
    grant = 1'b0;
    if (stalls) begin
      if (open_cycles > 0) open_cycles--;
      else if (closed_cycles > 0) closed_cycles--;
      else if (draw(0, 1) == 1) open_cycles = draw(1, 48);
      else closed_cycles = draw(1, 120);
    end
    // peer-up rising on this edge opens the session in the same cycle
    session = link_ok && !in_reset;
    if (rise_pending) begin
      rise_pending = 1'b0;
      if (fec_link_up) begin
        window = 0;
        outstanding = 0;
        up_count = 1;
        link_was_ok = 1'b1;
        session = 1'b1;
      end
    end
    if (session && up_count > settle && outstanding < credit_limit)
      grant = stalls ? (open_cycles > 0 && draw(0, 2) != 0) : 1'b1;
    if (grant) outstanding++;
    fec_llr_credit <= grant || stray_credit;
    stray_credit = 1'b0;

    // block return
    seed = next_random(seed);
    fec_bit_valid <= 1'b0;
    fec_bit       <= seed[7:0];
    fec_bit_first <= seed[8];
    fec_bit_last  <= seed[9];
    fec_bit_error <= seed[10];
    if (stray_beat) begin
      fec_bit_valid <= 1'b1;
      fec_bit_first <= 1'b0;
      stray_beat = 1'b0;
    end else if (link_ok && !in_reset) begin
      if (!returning && queue_head != queue_tail && cycle >= queue_time[queue_head % 16]) begin
        returning = 1'b1;
        return_block = queue[queue_head % 16];
        queue_head++;
        return_byte = 0;
        return_gap = 0;
      end
      if (returning) begin
        if (return_gap > 0) begin
          return_gap--;
        end else begin
          word = fec_vec[block_word[return_block] + 1 + return_byte];
          fec_bit_valid <= 1'b1;
          fec_bit       <= word[7:0];
          fec_bit_first <= (return_byte == 0);
          fec_bit_error <= (return_byte == 0) ? fec_vec[block_word[return_block]][11] : seed[10];
          return_byte++;
          fec_bit_last  <= (return_byte == int'(fec_vec[block_word[return_block]][10:0]));
          if (return_byte == int'(fec_vec[block_word[return_block]][10:0])) begin
            returning = 1'b0;
            returned++;
            block_done[return_block] = cycle;
          end else if (stalls) begin
            return_gap = draw(0, 3) == 0 ? draw(1, 20) : 0;
          end
        end
      end
    end

    if (beat_count > 0 || queue_head != queue_tail || returning) quiet <= 0;
    else if (quiet < (1 << 30)) quiet <= quiet + 1;
  end

endmodule
