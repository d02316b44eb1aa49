`timescale 1ns/1ps
module slice_buffer_noise_tb;
  // Mode 4096 is more than a 70-cell slice needs. Its H order then holds two gaps that take the walk
  // more than two cell times even at its fastest pace, so cells can be lost in symbols of 65 flagged
  // cells or more. At the ports no slice of 63 cells or more loses a cell.
  localparam int MODE = 2;
  localparam int SIZE = 4096;
  localparam int ORDER_BITS = 11;
  localparam int COUNT = 70;
  localparam int LIMIT = 64;              // flagged cells written without setting NOISE
  localparam int CELL_CYCLES = 9;         // as on the equalizer bus
  localparam int SLOW_POSITIONS = 8;      // positions of the order the walk passes per cycle, at least
  localparam int FAST_POSITIONS = 16;     // and at most, stepping over the odd positions
  localparam int WALK_SLACK = 2;          // cycles the walk may add to a gap, at its start
  localparam int LOSS_MARGIN = 3;         // cycles by which a planned loss beats the fastest walk
  localparam int CREDITS = 8;
  localparam int READ_LIMIT = 4000;
  localparam int SYMBOLS = 14;
  localparam int PERMUTATION [ORDER_BITS] = '{7, 10, 5, 8, 1, 2, 4, 9, 0, 3, 6};

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #6.075 clk = ~clk;

  // DUT
  logic        sb_end = 1'b0;
  logic        sb_start = 1'b0;
  logic [11:0] sb_count = 12'd0;
  logic [1:0]  sb_mode = 2'd0;
  logic        sb_valid = 1'b0;
  logic [31:0] sb_cell = 32'd0;
  logic        sb_noise = 1'b0;
  logic        tdi_up = 1'b0;
  logic        tdi_out_credit = 1'b0;
  wire         tdi_out_valid;
  wire  [31:0] tdi_out_cell;
  wire         tdi_out_symbol_start;
  wire         tdi_out_frame_start;
  wire         tdi_out_set_start;
  wire         tdi_out_bad;
  wire         st_noise;
  wire         st_slice_overrun;

  slice_buffer dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .sb_end               (sb_end),
    .sb_take              (1'b0),
    .sb_start             (sb_start),
    .sb_count             (sb_count),
    .sb_mode              (sb_mode),
    .sb_frame_start       (1'b0),
    .sb_set_start         (1'b0),
    .sb_valid             (sb_valid),
    .sb_cell              (sb_cell),
    .sb_noise             (sb_noise),
    .tdi_up               (tdi_up),
    .tdi_out_credit       (tdi_out_credit),
    .tdi_out_valid        (tdi_out_valid),
    .tdi_out_cell         (tdi_out_cell),
    .tdi_out_symbol_start (tdi_out_symbol_start),
    .tdi_out_frame_start  (tdi_out_frame_start),
    .tdi_out_set_start    (tdi_out_set_start),
    .tdi_out_bad          (tdi_out_bad),
    .st_noise             (st_noise),
    .st_slice_overrun     (st_slice_overrun)
  );

  // HELPERS
  // Inputs change 1 ns after a rising edge and are taken at the next one. Events are logged
  // with the number of the cycle in which the DUT shows them.
  int    errors = 0;
  string case_name = "reset";

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0d [%s] cycle %0d: %s", errors, case_name, cycle, text);
  endfunction

  task automatic tick();
    @(posedge clk);
    #1;
    cycle++;
  endtask

  function automatic int cycles_for(input int positions, input int per_cycle);
    return (positions + per_cycle - 1) / per_cycle;
  endfunction

  // H ORDER
  int order_index [COUNT];                // unfiltered index of each write position
  int order_address [COUNT];
  int loss_positions [$];                 // write positions that a planned loss may take

  task automatic build_order();
    int state;
    int address;
    int filled;
    state = 0;
    filled = 0;
    for (int i = 0; i < SIZE; i++) begin
      if (i == 2) state = 1;
      else if (i > 2) state = (state >> 1) | (((state ^ (state >> 2)) & 1) << (ORDER_BITS - 1));
      address = (i % 2) << ORDER_BITS;
      for (int n = 0; n < ORDER_BITS; n++) address |= ((state >> PERMUTATION[n]) & 1) << n;
      if (address < COUNT) begin
        if (filled < COUNT) begin
          order_index[filled] = i;
          order_address[filled] = address;
        end
        filled++;
      end
    end
    if (filled != COUNT) fail($sformatf("H order holds %0d addresses below %0d", filled, COUNT));
    for (int w = 1; w < COUNT; w++)
      if (cycles_for(gap(1'b1, w), FAST_POSITIONS) >= 2 * CELL_CYCLES + LOSS_MARGIN) loss_positions.push_back(w);
  endtask

  function automatic int gap(input logic interleaved, input int position);
    return interleaved ? order_index[position] - order_index[position - 1] : 1;
  endfunction

  // SYMBOL PLAN
  // A planned loss sends the cell for a wide gap one cell time after the cell before it, and the
  // next cell one cell time later, before the fastest walk can reach the gap's end. That next cell
  // then takes the lost cell's position. Every other cell waits until the slowest walk stands at
  // its position, so the cell before a loss is placed the cycle after it arrives.
  logic interleaved;
  logic link_down;                        // the tdi link is down from the first cell to the push
  bit   dropped [SYMBOLS];
  bit   flagged [COUNT];
  bit   lost [COUNT];
  int   arrival [COUNT];                  // cycles after the first cell may be sent
  int   last_placed;                      // latest cycle by which the last written cell is placed
  int   losses;
  int   lost_flagged;
  int   written_flagged;
  int   setter;                           // cell whose write must set NOISE, -1 for none

  task automatic clear_plan(input logic order);
    interleaved = order;
    link_down = 1'b0;
    for (int j = 0; j < COUNT; j++) begin
      flagged[j] = 1'b0;
      lost[j] = 1'b0;
    end
  endtask

  // Cells lost at the first count positions that allow it, with the earlier losses moving the later
  // cells one position back.
  task automatic lose(input int count);
    if (!interleaved || count > loss_positions.size()) begin
      fail($sformatf("%0d losses asked for, %0d positions allow one", count, interleaved ? loss_positions.size() : 0));
      return;
    end
    for (int n = 0; n < count; n++) lost[loss_positions[n] + n] = 1'b1;
  endtask

  // The lost cells and the cells that take their positions are flagged as asked, and the other
  // cells from the first on until total cells are flagged.
  task automatic flag(input int total, input bit lost_flag, input bit taker_flag);
    int left;
    left = total;
    for (int j = 0; j < COUNT; j++) begin
      if (lost[j]) flagged[j] = lost_flag;
      else if (j > 0 && lost[j - 1]) flagged[j] = taker_flag;
      left -= flagged[j];
    end
    for (int j = 0; j < COUNT && left > 0; j++) begin
      if (lost[j] || (j > 0 && lost[j - 1])) continue;
      flagged[j] = 1'b1;
      left--;
    end
    if (left != 0) fail($sformatf("%0d flagged cells asked for in %0d", total, COUNT));
  endtask

  task automatic plan_arrivals();
    int position;
    int ready;                            // latest cycle by which the walk stands at position
    int placed;
    position = 0;
    ready = 0;
    for (int j = 0; j < COUNT; j++) begin
      if (lost[j]) begin
        if (j < 2 || j + 1 >= COUNT || lost[j - 1] || lost[j - 2] || lost[j + 1]) begin
          fail($sformatf("no room for a planned loss of cell %0d", j));
          return;
        end
        arrival[j] = arrival[j - 1] + CELL_CYCLES;
        arrival[j + 1] = arrival[j] + CELL_CYCLES;
        if (arrival[j - 1] + 1 + cycles_for(gap(interleaved, position), FAST_POSITIONS) < arrival[j + 1] + 1 + LOSS_MARGIN)
          fail($sformatf("the gap at position %0d is too short to lose cell %0d", position, j));
        placed = arrival[j - 1] + 1 + cycles_for(gap(interleaved, position), SLOW_POSITIONS) + WALK_SLACK;
        j++;
      end else begin
        arrival[j] = (j == 0) ? 0 : ((ready > arrival[j - 1] + CELL_CYCLES) ? ready : arrival[j - 1] + CELL_CYCLES);
        placed = arrival[j] + 1;
      end
      position++;
      ready = placed + ((position < COUNT) ? cycles_for(gap(interleaved, position), SLOW_POSITIONS) + WALK_SLACK : 0);
    end
    last_placed = placed;

    losses = 0;
    lost_flagged = 0;
    written_flagged = 0;
    setter = -1;
    for (int j = 0; j < COUNT; j++) begin
      losses += lost[j];
      if (lost[j]) lost_flagged += flagged[j];
      else if (flagged[j]) begin
        written_flagged++;
        if (written_flagged == LIMIT + 1) setter = j;
      end
    end
  endtask

  // MONITOR
  int   settings [$];                     // cycles with st_noise high
  int   overruns [$];                     // cycles with st_slice_overrun high
  int   outstanding = 0;
  int   symbols_out = 0;
  int   leaving [$];                      // symbols still to leave, in order
  int   current = -1;                     // symbol on tdi_out
  int   cells_out [SYMBOLS];
  int   bad_out [SYMBOLS];
  int   data_out [SYMBOLS];               // cells that differ from a cell written before the first loss
  logic symbol_bad [SYMBOLS];
  logic read_interleaved [SYMBOLS];
  logic [31:0] written_cell [SYMBOLS][COUNT];  // by address
  bit   known [SYMBOLS][COUNT];

  // A symbol written in H order is read in linear order, and the other way round.
  function automatic void check_cell(input int number);
    int read;
    int address;
    read = cells_out[number];
    if (read >= COUNT) return;
    address = read_interleaved[number] ? order_address[read] : read;
    if (tdi_out_bad !== symbol_bad[number]) bad_out[number]++;
    if (known[number][address] && tdi_out_cell !== written_cell[number][address]) begin
      if (data_out[number] == 0)
        fail($sformatf("symbol %0d cell %0d (address %0d): %h, expected %h", number, read, address, tdi_out_cell,
                       written_cell[number][address]));
      data_out[number]++;
    end
  endfunction

  always @(posedge clk) begin
    logic grant;
    if (rst_n) begin
      if ($isunknown({st_noise, st_slice_overrun, tdi_out_valid})) fail("st_noise, st_slice_overrun or tdi_out_valid unknown");
      if (st_noise === 1'b1) settings.push_back(cycle);
      if (st_slice_overrun === 1'b1) overruns.push_back(cycle);
      if (tdi_out_valid === 1'b1) begin
        outstanding--;
        if (tdi_out_symbol_start) begin
          symbols_out++;
          current = (leaving.size() != 0) ? leaving.pop_front() : -1;
          if (current < 0) fail("tdi_out symbol start with no symbol left to leave");
        end
        if (current >= 0) begin
          check_cell(current);
          cells_out[current]++;
        end
      end
    end
    if (!tdi_up) outstanding = 0;
    grant = rst_n && tdi_up && outstanding < CREDITS;
    if (grant) outstanding++;
    tdi_out_credit <= grant;
  end

  // DRIVER
  // The walk is set up by the token. Cells follow once the symbol before has left on tdi_out, so
  // that the reader never meets the writer.
  int cells_cycle;
  int arrival_cycle [COUNT];

  task automatic send_token(input logic symbol_end, input logic symbol_start);
    sb_end = symbol_end;
    sb_start = symbol_start;
    sb_count = 12'(COUNT);
    sb_mode = 2'(MODE);
    tick();
    sb_end = 1'b0;
    sb_start = 1'b0;
  endtask

  task automatic send_cells(input int number);
    cells_cycle = cycle;
    for (int j = 0; j < COUNT; j++) begin
      while (cycle < cells_cycle + arrival[j]) tick();
      sb_valid = 1'b1;
      sb_cell = {8'(8'h40 + j), 12'(number), 12'(j)};
      sb_noise = flagged[j];
      arrival_cycle[j] = cycle;
      tick();
      sb_valid = 1'b0;
      sb_noise = 1'b0;
    end
    while (cycle < cells_cycle + last_placed + 2) tick();
  endtask

  task automatic wait_output(input int number);
    int waited;
    waited = 0;
    while (cells_out[number] < COUNT && waited < READ_LIMIT) begin
      tick();
      waited++;
    end
    repeat (8) tick();
    if (cells_out[number] != COUNT)
      fail($sformatf("symbol %0d left with %0d cells on tdi_out, its count is %0d", number, cells_out[number], COUNT));
    if (data_out[number] != 0)
      fail($sformatf("symbol %0d: %0d cells written before the first loss left with other data", number,
                     data_out[number]));
    if (bad_out[number] != 0)
      fail($sformatf("symbol %0d: %0d cells with tdi_out_bad %b, expected %b on every cell", number, bad_out[number],
                     !symbol_bad[number], symbol_bad[number]));
  endtask

  // CHECKS
  // An overrun pulse follows the cycle in which a cell arrived while the one before it waited, so
  // it names the lost cell. The setting must come with the write of the 65th written flagged
  // cell, after that cell arrived and no later than the next cell's arrival.
  task automatic check_symbol(input int number);
    bit seen_lost [COUNT];
    int found;
    int setting;
    string outcome;

    for (int j = 0; j < COUNT; j++) seen_lost[j] = 1'b0;
    foreach (overruns[k]) begin
      found = -1;
      for (int j = 1; j < COUNT; j++) if (arrival_cycle[j] + 1 == overruns[k]) found = j - 1;
      if (found < 0) fail($sformatf("SLICE_OVERRUN in cycle %0d, no cell arrived in the cycle before", overruns[k]));
      else seen_lost[found] = 1'b1;
    end
    for (int j = 0; j < COUNT; j++)
      if (seen_lost[j] != lost[j]) fail($sformatf("cell %0d %s, %s", j, seen_lost[j] ? "lost" : "written",
                                                  lost[j] ? "a loss was planned" : "no loss was planned"));

    if (setter < 0 && settings.size() != 0)
      fail($sformatf("NOISE set in cycle %0d by %0d written flagged cells", settings[0], written_flagged));
    if (setter >= 0 && settings.size() != 1)
      fail($sformatf("NOISE set %0d times, expected once at cell %0d", settings.size(), setter));
    if (setter >= 0 && settings.size() >= 1) begin
      setting = settings[0];
      if (setting <= arrival_cycle[setter] || (setter + 1 < COUNT && setting > arrival_cycle[setter + 1]))
        fail($sformatf("NOISE set in cycle %0d, the 65th written flagged cell %0d arrived in cycle %0d%s", setting,
                       setter, arrival_cycle[setter],
                       (setter + 1 < COUNT) ? $sformatf(" and the next in %0d", arrival_cycle[setter + 1]) : ""));
    end

    if (settings.size() == 0) outcome = "NOISE not set";
    else if (setter < 0) outcome = $sformatf("NOISE set in cycle %0d", settings[0]);
    else outcome = $sformatf("NOISE set %0d cycles after cell %0d arrived", settings[0] - arrival_cycle[setter], setter);
    if (link_down) outcome = {outcome, ", tdi link down"};
    $display("symbol %2d %s flagged %2d, lost %0d (%0d flagged), written flagged %2d: %s", number,
             interleaved ? "H order" : "linear ", written_flagged + lost_flagged, losses, lost_flagged, written_flagged,
             outcome);
    settings.delete();
    overruns.delete();
  endtask

  // Cells up to the first lost one are placed at their addresses, with the CSI of a flagged cell
  // at 0. The data of the others is not defined.
  task automatic expect_cells(input int number);
    bit before_loss;
    int address;
    dropped[number] = link_down;
    if (!link_down) leaving.push_back(number);
    symbol_bad[number] = (losses != 0);
    read_interleaved[number] = !interleaved;
    before_loss = 1'b1;
    for (int j = 0; j < COUNT; j++) begin
      before_loss &= !lost[j];
      address = interleaved ? order_address[j] : j;
      known[number][address] = before_loss;
      written_cell[number][address] = cell_word(number, j);
    end
  endtask

  function automatic logic [31:0] cell_word(input int number, input int j);
    return {flagged[j] ? 8'h00 : 8'(8'h40 + j), 12'(number), 12'(j)};
  endfunction

  // CASES
  // Symbols alternate between linear and H order from reset.
  task automatic set_case(input int number);
    clear_plan(number % 2 == 1);
    case (number)
      0:  begin case_name = "64 flagged";                               flag(64, 0, 0); end
      1:  begin case_name = "65 flagged, a flagged cell lost";          lose(1); flag(65, 1, 0); end
      2:  begin case_name = "65 flagged";                               flag(65, 0, 0); end
      3:  begin case_name = "66 flagged, a flagged cell lost";          lose(1); flag(66, 1, 1); end
      4:  begin case_name = "every cell flagged";                       flag(COUNT, 0, 0); end
      5:  begin case_name = "65 flagged, an unflagged cell lost";       lose(1); flag(65, 0, 1); end
      6:  begin case_name = "65 flagged, tdi link down";                flag(65, 0, 0); link_down = 1'b1; end
      7:  begin case_name = "65 flagged, one lost to a flagged cell";   lose(1); flag(65, 1, 1); end
      8:  begin case_name = "65 flagged after 64 written";              flag(65, 0, 0); end
      9:  begin case_name = "67 flagged, two flagged cells lost";       lose(2); flag(67, 1, 0); end
      10: begin case_name = "64 flagged";                               flag(64, 0, 0); end
      11: begin case_name = "66 flagged, two flagged cells lost";       lose(2); flag(66, 1, 1); end
      12: begin case_name = "65 flagged after 64 written";              flag(65, 0, 0); end
      default: begin case_name = "every cell flagged, two cells lost";  lose(2); flag(COUNT, 1, 1); end
    endcase
    plan_arrivals();
    expect_cells(number);
  endtask

  // MAIN
  initial begin
    $display("slice_buffer noise bench");
    for (int s = 0; s < SYMBOLS; s++) begin
      cells_out[s] = 0;
      bad_out[s] = 0;
      data_out[s] = 0;
    end
    repeat (3) tick();
    rst_n = 1'b1;
    tdi_up = 1'b1;
    repeat (3) tick();

    build_order();
    if (loss_positions.size() < 2) fail($sformatf("%0d positions allow a planned loss, 2 needed", loss_positions.size()));
    else $display("cells lost at write positions %0d and %0d, gaps of %0d and %0d positions", loss_positions[0],
                  loss_positions[1], gap(1'b1, loss_positions[0]), gap(1'b1, loss_positions[1]));

    // A symbol pushed while the link is down is dropped, so the link rises only after the token.
    for (int s = 0; s < SYMBOLS; s++) begin
      set_case(s);
      send_token(s > 0, 1'b1);
      repeat (4) tick();
      tdi_up = 1'b1;
      if (s > 0 && !dropped[s - 1]) wait_output(s - 1);
      tdi_up = !dropped[s];
      send_cells(s);
      check_symbol(s);
    end
    case_name = "end";
    send_token(1'b1, 1'b0);
    repeat (4) tick();
    tdi_up = 1'b1;
    wait_output(SYMBOLS - 1);
    if (leaving.size() != 0 || symbols_out + 1 != SYMBOLS)
      fail($sformatf("%0d symbols left on tdi_out, %0d expected", symbols_out, SYMBOLS - 1));
    if (overruns.size() != 0 || settings.size() != 0) fail("SLICE_OVERRUN or NOISE after the last cell");

    $display("cells: %0d symbols of %0d cells, data compared up to the first lost cell", SYMBOLS, COUNT);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #10ms;
    fail("watchdog: run longer than 10 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
