`timescale 1ns/1ps
package l1d_tb_pkg;

  // VECTOR STORE
  localparam int EQ_WORDS   = 1 << 17;
  localparam int TDO_WORDS  = 1 << 17;
  localparam int TDI_WORDS  = 1 << 17;
  localparam int LLR_WORDS  = 1 << 16;
  localparam int FEC_WORDS  = 1 << 14;
  localparam int DMP_WORDS  = 1 << 17;
  localparam int RING_WORDS = 1 << 12;
  localparam int MAX_BLOCKS = 64;
  localparam int LLR_BEATS  = 4050;

  logic [47:0] eq_vec   [0:EQ_WORDS-1];
  logic [36:0] tdo_vec  [0:TDO_WORDS-1];
  logic [35:0] tdi_vec  [0:TDI_WORDS-1];
  logic [19:0] llr_vec  [0:LLR_WORDS-1];
  logic [11:0] fec_vec  [0:FEC_WORDS-1];
  logic [39:0] dmp_vec  [0:DMP_WORDS-1];
  logic [35:0] ring_vec [0:RING_WORDS-1];

  int eq_count;
  int tdo_count;
  int tdi_count;
  int llr_streams;
  int fec_blocks;
  int dmp_count;
  int ring_count;
  int block_word [0:MAX_BLOCKS-1];     // fec_vec index of each block header

  // RESULT BOOKKEEPING
  int  errors;
  int  checks;
  longint cycle;                       // clk_core edges since time zero

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR  %0d ns  %s", $time, text);
    if (errors == 30) $display("ERROR  further errors not printed");
  endfunction

  function automatic void info(string text);
    $display("INFO   %0d ns  %s", $time, text);
  endfunction

  function automatic void expect_equal(string what, longint got, longint want);
    checks++;
    if (got != want) fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  // RANDOM NUMBERS
  // A local xorshift keeps runs identical in every simulator and independent
  // of $urandom, which gate-level runs reseed.
  function automatic int unsigned next_random(int unsigned state);
    int unsigned value = (state == 0) ? 32'h1234_5678 : state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // CASE LOADING
  // Word 0 of every file is preset to all ones, a count no file can hold, so
  // that a missing file is told apart from an empty one in two-state
  // simulators as well.
  function automatic int word_count(string file, logic [47:0] first, int width, int size);
    logic [47:0] blank;
    blank = (48'h1 << width) - 48'h1;
    if ($isunknown(first) || first == blank || first >= 48'(size)) begin
      fail({"missing or unreadable vector file ", file});
      return 0;
    end
    return int'(first);
  endfunction

  task automatic load_case(string name, output logic loaded);
    string dir;
    int word;
    int errors_before;
    errors_before = errors;
    dir = {"tests/cases/", name, "/"};
    eq_vec[0] = '1;
    tdo_vec[0] = '1;
    tdi_vec[0] = '1;
    llr_vec[0] = '1;
    fec_vec[0] = '1;
    dmp_vec[0] = '1;
    ring_vec[0] = '1;
    $readmemh({dir, "eq.hex"}, eq_vec);
    $readmemh({dir, "tdo.hex"}, tdo_vec);
    $readmemh({dir, "tdi.hex"}, tdi_vec);
    $readmemh({dir, "llr.hex"}, llr_vec);
    $readmemh({dir, "fec.hex"}, fec_vec);
    $readmemh({dir, "dmp.hex"}, dmp_vec);
    $readmemh({dir, "ring.hex"}, ring_vec);
    eq_count    = word_count({dir, "eq.hex"}, eq_vec[0], 48, EQ_WORDS);
    tdo_count   = word_count({dir, "tdo.hex"}, 48'(tdo_vec[0]), 37, TDO_WORDS);
    tdi_count   = word_count({dir, "tdi.hex"}, 48'(tdi_vec[0]), 36, TDI_WORDS);
    llr_streams = word_count({dir, "llr.hex"}, 48'(llr_vec[0]), 20, LLR_WORDS / LLR_BEATS);
    fec_blocks  = word_count({dir, "fec.hex"}, 48'(fec_vec[0]), 12, MAX_BLOCKS + 1);
    dmp_count   = word_count({dir, "dmp.hex"}, 48'(dmp_vec[0]), 40, DMP_WORDS);
    ring_count  = word_count({dir, "ring.hex"}, 48'(ring_vec[0]), 36, RING_WORDS);

    if (fec_blocks != llr_streams)
      fail($sformatf("case %s: %0d FEC blocks for %0d LLR streams", name, fec_blocks, llr_streams));
    word = 1;
    for (int b = 0; b < fec_blocks; b++) begin
      block_word[b] = word;
      word += 1 + int'(fec_vec[word][10:0]);
    end
    if (eq_count == 0) fail({"case ", name, ": no equalizer cells"});
    loaded = (errors == errors_before);
    info($sformatf("case %s: %0d eq cells, %0d tdi_out, %0d tdi_in, %0d LLR streams, %0d dmp cells, %0d ring operations",
                   name, eq_count, tdo_count, tdi_count, llr_streams, dmp_count, ring_count));
  endtask

endpackage
