// Unit testbench of nlm_tile against the tile blocks of the reference model
`timescale 1ns / 1ps

module tile_tb;

  localparam int BlockWords = 51;
  localparam int MaxBlocks = 256;
  localparam int MaxWords = 1 + BlockWords * MaxBlocks;
  localparam int MaxCycles = 16384;
  localparam int Latency = 32;
  // Words that the file leaves unset keep this value, which no beat can take
  localparam logic [63:0] Unset = '1;

  // Vectors
  logic [63:0]  words [MaxWords];
  int           block_count;
  logic [3:0]   block_shift [MaxBlocks];
  logic [125:0] block_beat  [MaxBlocks][7];
  logic [47:0]  block_word  [MaxBlocks][4][9];

  // Schedule, indexed by cycle
  int          beat_block [MaxCycles];
  int          beat_index [MaxCycles];
  logic        reset_low  [MaxCycles];
  logic        dont_care  [MaxCycles];
  logic [47:0] own_word   [4][MaxCycles];
  logic        own_block  [4][MaxCycles];
  logic [47:0] chain_word [4][MaxCycles];
  logic        row_block  [4][MaxCycles];
  int          cycle_count;

  // Stimulus history
  logic [125:0] data_history  [MaxCycles];
  logic         valid_history [MaxCycles];
  logic         first_history [MaxCycles];
  logic [3:0]   shift_history [MaxCycles];
  logic [47:0]  west_history  [4][MaxCycles];

  // Clock and pins
  logic clk = 1'b0;
  logic rst_n;

  always #3.759 clk = ~clk;

  logic [125:0] col_in_data;
  logic         col_in_valid;
  logic         col_in_first;
  logic [3:0]   col_in_shift;

  logic [3:0][125:0] alone_col_data;
  logic [3:0]        alone_col_valid;
  logic [3:0]        alone_col_first;
  logic [3:0][3:0]   alone_col_shift;
  logic [3:0][47:0]  alone_chain_in;
  logic [3:0][47:0]  alone_chain_out;
  logic [3:0][47:0]  alone_ret_in;
  logic [3:0][47:0]  alone_ret_out;
  logic [3:0][3:0]   alone_scan_out;

  logic [4:0][125:0] row_col_data;
  logic [4:0]        row_col_valid;
  logic [4:0]        row_col_first;
  logic [4:0][3:0]   row_col_shift;
  logic [4:0][47:0]  row_chain;
  logic [4:0][47:0]  row_ret;
  logic [3:0][3:0]   row_scan_out;

  // Four tiles alone, each with its own chain input
  for (genvar tile = 0; tile < 4; tile++) begin : g_alone
    nlm_tile u_tile (
      .clk            (clk),
      .rst_n          (rst_n),
      .tile_id        (2'(tile)),
      .col_in_data    (col_in_data),
      .col_in_valid   (col_in_valid),
      .col_in_first   (col_in_first),
      .col_in_shift   (col_in_shift),
      .col_out_data   (alone_col_data[tile]),
      .col_out_valid  (alone_col_valid[tile]),
      .col_out_first  (alone_col_first[tile]),
      .col_out_shift  (alone_col_shift[tile]),
      .chain_in_data  (alone_chain_in[tile]),
      .chain_out_data (alone_chain_out[tile]),
      .ret_in_data    (alone_ret_in[tile]),
      .ret_out_data   (alone_ret_out[tile]),
      .scan_en        (1'b0),
      .test_mode      (1'b0),
      .scan_in        (4'd0),
      .scan_out       (alone_scan_out[tile])
    );
  end

  // Four tiles in a row, connected as in the top
  assign row_col_data[0] = col_in_data;
  assign row_col_valid[0] = col_in_valid;
  assign row_col_first[0] = col_in_first;
  assign row_col_shift[0] = col_in_shift;
  assign row_chain[0] = '0;

  for (genvar tile = 0; tile < 4; tile++) begin : g_row
    nlm_tile u_tile (
      .clk            (clk),
      .rst_n          (rst_n),
      .tile_id        (2'(tile)),
      .col_in_data    (row_col_data[tile]),
      .col_in_valid   (row_col_valid[tile]),
      .col_in_first   (row_col_first[tile]),
      .col_in_shift   (row_col_shift[tile]),
      .col_out_data   (row_col_data[tile + 1]),
      .col_out_valid  (row_col_valid[tile + 1]),
      .col_out_first  (row_col_first[tile + 1]),
      .col_out_shift  (row_col_shift[tile + 1]),
      .chain_in_data  (row_chain[tile]),
      .chain_out_data (row_chain[tile + 1]),
      .ret_in_data    (row_ret[tile + 1]),
      .ret_out_data   (row_ret[tile]),
      .scan_en        (1'b0),
      .test_mode      (1'b0),
      .scan_in        (4'd0),
      .scan_out       (row_scan_out[tile])
    );
  end

  // Random numbers, xorshift so that every simulator gives the same run
  logic [63:0] random_state;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  // Chain word arithmetic
  function automatic logic [47:0] combine(logic [47:0] west, logic [47:0] own);
    logic [47:0] result;
    result[47:25] = west[47:25] + own[47:25];
    result[24:10] = west[24:10] + own[24:10];
    result[9:0] = (own[9:0] > west[9:0]) ? own[9:0] : west[9:0];
    return result;
  endfunction

  // West input of a tile alone, kept low enough that no field can overflow
  function automatic logic [47:0] random_west();
    logic [63:0] value;
    value = next_random();
    return {1'b0, value[21:0], 1'b0, value[35:22], value[45:36]};
  endfunction

  // Vector file
  task automatic read_vectors(string path);
    int position;
    for (int index = 0; index < MaxWords; index++) begin
      words[index] = Unset;
    end
    $readmemh(path, words);
    if (words[0] == Unset || words[0] == 0 || words[0] > 64'(MaxBlocks)) begin
      $fatal(1, "tile_tb: no block count in %s", path);
    end
    block_count = int'(words[0]);
    if (words[BlockWords * block_count] == Unset) begin
      $fatal(1, "tile_tb: %s holds fewer than %0d blocks", path, block_count);
    end
    if (BlockWords * block_count + 1 < MaxWords && words[BlockWords * block_count + 1] != Unset) begin
      $fatal(1, "tile_tb: %s holds words after block %0d", path, block_count - 1);
    end
    position = 1;
    for (int block = 0; block < block_count; block++) begin
      if (words[position][63:4] != 0) begin
        $fatal(1, "tile_tb: block %0d has a bad shift word", block);
      end
      block_shift[block] = words[position][3:0];
      position++;
      for (int beat = 0; beat < 7; beat++) begin
        block_beat[block][beat] = {words[position + 1][61:0], words[position]};
        position += 2;
      end
      for (int tile = 0; tile < 4; tile++) begin
        for (int pixel = 0; pixel < 9; pixel++) begin
          block_word[block][tile][pixel] = words[position][47:0];
          position++;
        end
      end
    end
  endtask

  // Schedule
  task automatic place_block(int block, int start);
    logic [47:0] total;
    if (start + 2 * 3 + Latency + 9 >= MaxCycles) begin
      $fatal(1, "tile_tb: schedule longer than %0d cycles", MaxCycles);
    end
    for (int beat = 0; beat < 7; beat++) begin
      beat_block[start + beat] = block;
      beat_index[start + beat] = beat;
    end
    for (int pixel = 0; pixel < 9; pixel++) begin
      total = '0;
      for (int tile = 0; tile < 4; tile++) begin
        own_word[tile][start + Latency + pixel] = block_word[block][tile][pixel];
        own_block[tile][start + Latency + pixel] = 1'b1;
        total = combine(total, block_word[block][tile][pixel]);
        chain_word[tile][start + 2 * tile + Latency + pixel] = total;
        row_block[tile][start + 2 * tile + Latency + pixel] = 1'b1;
      end
    end
  endtask

  // Reset while blocks are in flight: what they would have added is dropped
  task automatic place_reset(int start, int length);
    for (int cycle = start; cycle < start + length; cycle++) begin
      reset_low[cycle] = 1'b1;
    end
    for (int cycle = start; cycle < MaxCycles; cycle++) begin
      for (int tile = 0; tile < 4; tile++) begin
        own_word[tile][cycle] = '0;
        own_block[tile][cycle] = 1'b0;
        chain_word[tile][cycle] = '0;
        row_block[tile][cycle] = 1'b0;
      end
    end
    for (int cycle = start; cycle < start + length + 12; cycle++) begin
      dont_care[cycle] = 1'b1;
    end
  endtask

  task automatic build_schedule();
    int start;
    int order [MaxBlocks];
    int swap;
    int other;
    int gap;

    for (int cycle = 0; cycle < MaxCycles; cycle++) begin
      beat_block[cycle] = -1;
      beat_index[cycle] = 0;
      reset_low[cycle] = 1'b0;
      dont_care[cycle] = 1'b0;
      for (int tile = 0; tile < 4; tile++) begin
        own_word[tile][cycle] = '0;
        own_block[tile][cycle] = 1'b0;
        chain_word[tile][cycle] = '0;
        row_block[tile][cycle] = 1'b0;
      end
    end

    // Power-on reset
    for (int cycle = 0; cycle < 5; cycle++) begin
      reset_low[cycle] = 1'b1;
    end

    // Back to back, one block every slot
    start = 20;
    for (int block = 0; block < block_count; block++) begin
      place_block(block, start);
      start += 9;
    end
    start += 60;

    // Shuffled, with idle slots and gaps that are not whole slots
    for (int block = 0; block < block_count; block++) begin
      order[block] = block;
    end
    for (int block = block_count - 1; block > 0; block--) begin
      other = random_below(block + 1);
      swap = order[block];
      order[block] = order[other];
      order[other] = swap;
    end
    for (int block = 0; block < block_count; block++) begin
      place_block(order[block], start);
      case (random_below(8))
        0: gap = 18;
        1: gap = 27;
        2: gap = 10;
        3: gap = 11;
        4: gap = 9 + random_below(40);
        default: gap = 9;
      endcase
      start += gap;
    end
    start += 60;

    // Reset with three blocks in flight, then back to back again
    for (int block = 0; block < 3; block++) begin
      place_block(order[block], start + 9 * block);
    end
    place_reset(start + 25, 4);
    start += 45;
    for (int block = 0; block < block_count / 2; block++) begin
      place_block(block_count - 1 - block, start);
      start += 9;
    end

    cycle_count = start + 2 * 3 + Latency + 9 + 40;
  endtask

  // Checks
  int errors = 0;
  int words_checked = 0;
  int block_words_checked = 0;
  int idle_words_checked = 0;

  task automatic check_equal(string what, int cycle, logic [127:0] got, logic [127:0] want);
    if (got !== want) begin
      errors++;
      if (errors <= 20) begin
        $display("tile_tb: cycle %0d %s: got %h, expected %h", cycle, what, got, want);
      end
    end
  endtask

  task automatic check_cycle(int cycle);
    if (cycle < 10 || dont_care[cycle]) begin
      return;
    end
    for (int tile = 0; tile < 4; tile++) begin
      check_equal($sformatf("tile %0d alone chain_out_data", tile), cycle,
                  128'(alone_chain_out[tile]),
                  128'(combine(west_history[tile][cycle - 2], own_word[tile][cycle])));
      check_equal($sformatf("tile %0d in the row chain_out_data", tile), cycle,
                  128'(row_chain[tile + 1]), 128'(chain_word[tile][cycle]));
      words_checked += 2;
      block_words_checked += int'(own_block[tile][cycle]) + int'(row_block[tile][cycle]);
      idle_words_checked += 2 - int'(own_block[tile][cycle]) - int'(row_block[tile][cycle]);
      check_equal($sformatf("tile %0d col_out_data", tile), cycle,
                  128'(alone_col_data[tile]), 128'(data_history[cycle - 2]));
      check_equal($sformatf("tile %0d col_out_valid", tile), cycle,
                  128'(alone_col_valid[tile]), 128'(valid_history[cycle - 2]));
      check_equal($sformatf("tile %0d col_out_first", tile), cycle,
                  128'(alone_col_first[tile]), 128'(first_history[cycle - 2]));
      check_equal($sformatf("tile %0d col_out_shift", tile), cycle,
                  128'(alone_col_shift[tile]), 128'(shift_history[cycle - 2]));
      check_equal($sformatf("tile %0d ret_out_data", tile), cycle,
                  128'(alone_ret_out[tile]), 128'(alone_ret_in[tile]));
      check_equal($sformatf("tile %0d scan_out", tile), cycle,
                  128'({alone_scan_out[tile], row_scan_out[tile]}), 128'(0));
    end
    check_equal("row ret_out_data", cycle, 128'(row_ret[0]), 128'(row_ret[4]));
  endtask

  // Drive one cycle
  task automatic drive_cycle(int cycle);
    logic [127:0] noise;
    logic [63:0]  value;
    noise = {next_random(), next_random()};
    rst_n = !reset_low[cycle];
    if (beat_block[cycle] >= 0) begin
      col_in_data = block_beat[beat_block[cycle]][beat_index[cycle]];
      col_in_valid = 1'b1;
      col_in_first = (beat_index[cycle] == 0);
      col_in_shift = (beat_index[cycle] == 0) ? block_shift[beat_block[cycle]] : 4'(noise[127:124]);
    end else begin
      col_in_data = noise[125:0];
      col_in_valid = 1'b0;
      col_in_first = 1'b0;
      col_in_shift = 4'(noise[127:124]);
    end
    for (int tile = 0; tile < 4; tile++) begin
      alone_chain_in[tile] = random_west();
      value = next_random();
      alone_ret_in[tile] = value[47:0];
      west_history[tile][cycle] = alone_chain_in[tile];
    end
    value = next_random();
    row_ret[4] = value[47:0];
    data_history[cycle] = col_in_data;
    valid_history[cycle] = col_in_valid;
    first_history[cycle] = col_in_first;
    shift_history[cycle] = col_in_shift;
  endtask

  // Run
  initial begin
    string path;
    logic [63:0] seed;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/tile_blocks.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 64'd1;
    end
    random_state = seed ^ 64'h9e37_79b9_7f4a_7c15;
    col_in_valid = 1'b0;
    col_in_first = 1'b0;

    // Falling edge before the first clock, so that the reset acts at once
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;

    read_vectors(path);
    build_schedule();
    $display("tile_tb: %0d blocks from %s, %0d cycles, seed %0d", block_count, path, cycle_count, seed);

    @(posedge clk);
    #1;
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      drive_cycle(cycle);
      @(negedge clk);
      check_cycle(cycle);
      @(posedge clk);
      #1;
    end

    $display("tile_tb: %0d chain words checked (%0d of blocks, %0d idle), %0d errors",
             words_checked, block_words_checked, idle_words_checked, errors);
    if (errors != 0 || block_words_checked == 0 || idle_words_checked == 0) begin
      $fatal(1, "tile_tb: FAIL");
    end
    $display("tile_tb: PASS");
    $finish;
  end

endmodule
