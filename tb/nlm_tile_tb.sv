// Self-checking testbench of nlm_tile on its own
`timescale 1ns / 1ps

module nlm_tile_tb;

  localparam int BLOCK_WORDS = 51;
  localparam int LIMIT_BLOCK_WORDS = 87;
  localparam int MAX_BLOCKS = 256;
  localparam int FILE_WORDS = 16384;
  localparam int MAX_CYCLES = 16384;
  localparam int LATENCY = 32;
  localparam int ERROR_LIMIT = 20;
  localparam logic [63:0] UNUSED_WORD = 64'hC0DE_0BAD_5EED_F00D;

  localparam int CHAIN_ZERO = 0;
  localparam int CHAIN_LARGEST = 1;
  localparam int CHAIN_RANDOM = 2;

  // Clock and reset

  real  period_ns = 7.518;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // Design under test

  logic [1:0]   tile_id = '0;
  logic [125:0] col_in_data = '0;
  logic         col_in_valid = 1'b0;
  logic         col_in_first = 1'b0;
  logic [3:0]   col_in_shift = '0;
  logic [125:0] col_out_data;
  logic         col_out_valid;
  logic         col_out_first;
  logic [3:0]   col_out_shift;
  logic [47:0]  chain_in_data = '0;
  logic [47:0]  chain_out_data;
  logic [47:0]  ret_in_data = '0;
  logic [47:0]  ret_out_data;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_out;

  nlm_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_id        (tile_id),
    .col_in_data    (col_in_data),
    .col_in_valid   (col_in_valid),
    .col_in_first   (col_in_first),
    .col_in_shift   (col_in_shift),
    .col_out_data   (col_out_data),
    .col_out_valid  (col_out_valid),
    .col_out_first  (col_out_first),
    .col_out_shift  (col_out_shift),
    .chain_in_data  (chain_in_data),
    .chain_out_data (chain_out_data),
    .ret_in_data    (ret_in_data),
    .ret_out_data   (ret_out_data),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // Reporting

  string test_name = "";
  int    error_count = 0;
  string first_error = "";
  bit    finished = 1'b0;

  function automatic void error(string message);
    if (finished) return;
    error_count++;
    if (first_error == "") first_error = message;
    if (error_count <= ERROR_LIMIT) $display("ERROR %s", message);
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
    forever #1000;
  endtask

  task automatic fatal(string message);
    error(message);
    finish_run();
  endtask

  // Random numbers, xorshift so that a run is the same on every simulator

  logic [63:0] random_state = 64'd1;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic logic [63:0] random_up_to(logic [63:0] limit);
    return next_random() % (limit + 64'd1);
  endfunction

  // Blocks from the model: beats, shift and the words that each tile_id adds

  logic [63:0]  file_words [FILE_WORDS];
  int           block_count = 0;
  logic [3:0]   block_shift [MAX_BLOCKS];
  logic [125:0] block_beat  [MAX_BLOCKS][7];
  logic [47:0]  block_word  [MAX_BLOCKS][4][9];

  // Largest chain input of each tile_id, and what the tile must send with it
  logic [47:0]  largest_west [4];
  logic [47:0]  limit_word   [MAX_BLOCKS][4][9];
  bit           is_limit     [MAX_BLOCKS];

  int image_first, image_count;
  int shift_first, shift_count;
  int workload_first, workload_count;
  int limit_first, limit_count;

  function automatic logic [47:0] combine(logic [47:0] west, logic [47:0] own);
    logic [47:0] word;
    word[47:25] = west[47:25] + own[47:25];
    word[24:10] = west[24:10] + own[24:10];
    word[9:0] = (own[9:0] > west[9:0]) ? own[9:0] : west[9:0];
    return word;
  endfunction

  task automatic read_file(string path, int block_size, int header, output int count);
    int total;
    for (int index = 0; index < FILE_WORDS; index++) file_words[index] = UNUSED_WORD;
    $readmemh(path, file_words);
    if (file_words[0] == UNUSED_WORD || file_words[0] == 0 || file_words[0] > 64'(MAX_BLOCKS))
      fatal($sformatf("no block count in %s", path));
    count = int'(file_words[0]);
    total = 1 + header + block_size * count;
    if (total > FILE_WORDS || block_count + count > MAX_BLOCKS)
      fatal($sformatf("%s holds more blocks than the bench keeps", path));
    if (file_words[total - 1] == UNUSED_WORD)
      fatal($sformatf("%s ends before block %0d", path, count - 1));
    if (total < FILE_WORDS && file_words[total] != UNUSED_WORD)
      fatal($sformatf("%s holds words after block %0d", path, count - 1));
  endtask

  task automatic unpack_block(int position, int block);
    if (file_words[position][63:4] != 0)
      fatal($sformatf("block %0d has a bad shift word", block));
    block_shift[block] = file_words[position][3:0];
    for (int beat = 0; beat < 7; beat++)
      block_beat[block][beat] = {file_words[position + 2 * beat + 2][61:0],
                                 file_words[position + 2 * beat + 1]};
    for (int tile = 0; tile < 4; tile++)
      for (int pixel = 0; pixel < 9; pixel++)
        block_word[block][tile][pixel] = file_words[position + 15 + 9 * tile + pixel][47:0];
    is_limit[block] = 1'b0;
  endtask

  task automatic read_blocks(string path, output int first, output int count);
    read_file(path, BLOCK_WORDS, 0, count);
    first = block_count;
    for (int block = 0; block < count; block++)
      unpack_block(1 + BLOCK_WORDS * block, first + block);
    block_count += count;
  endtask

  task automatic read_limits(string path);
    int position;
    read_file(path, LIMIT_BLOCK_WORDS, 4, limit_count);
    limit_first = block_count;
    for (int tile = 0; tile < 4; tile++) largest_west[tile] = file_words[1 + tile][47:0];
    for (int block = 0; block < limit_count; block++) begin
      position = 5 + LIMIT_BLOCK_WORDS * block;
      unpack_block(position, limit_first + block);
      is_limit[limit_first + block] = 1'b1;
      for (int tile = 0; tile < 4; tile++)
        for (int pixel = 0; pixel < 9; pixel++) begin
          limit_word[limit_first + block][tile][pixel] =
              file_words[position + BLOCK_WORDS + 9 * tile + pixel][47:0];
          // The bench adds chain words itself elsewhere, so its sum must agree with the model here
          if (combine(largest_west[tile], block_word[limit_first + block][tile][pixel]) !==
              limit_word[limit_first + block][tile][pixel])
            fatal($sformatf("%s block %0d tile %0d pixel %0d: bench sum differs from the model",
                            path, block, tile, pixel));
        end
    end
    block_count += limit_count;
  endtask

  // Plan of the run, one entry a cycle

  int          plan_block [MAX_CYCLES];
  int          plan_beat  [MAX_CYCLES];
  bit          plan_first_alone [MAX_CYCLES];
  bit          plan_noise [MAX_CYCLES];
  bit          plan_reset [MAX_CYCLES];
  bit          plan_test_mode [MAX_CYCLES];
  logic [1:0]  plan_tile [MAX_CYCLES];
  int          plan_chain [MAX_CYCLES];
  bit          plan_hold_data [MAX_CYCLES];
  logic [47:0] plan_return [MAX_CYCLES];
  int          plan_stop [MAX_CYCLES];
  bit          return_planned = 1'b0;
  int          cycle_count = 0;
  int          stop_periods = 0;

  // Expected words
  bit          released [MAX_CYCLES];
  logic [47:0] own_word [MAX_CYCLES];
  bit          own_block [MAX_CYCLES];
  bit          chain_judged [MAX_CYCLES];
  logic [47:0] limit_expected [MAX_CYCLES];
  bit          limit_judged [MAX_CYCLES];

  // What was driven
  logic [125:0] data_history  [MAX_CYCLES];
  logic [3:0]   shift_history [MAX_CYCLES];
  bit           valid_history [MAX_CYCLES];
  bit           first_history [MAX_CYCLES];
  logic [47:0]  chain_history [MAX_CYCLES];

  int          tile_now = 0;
  int          chain_now = CHAIN_RANDOM;
  bit          test_mode_now = 1'b0;

  task automatic clear_plan();
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      plan_block[cycle] = -1;
      plan_beat[cycle] = 0;
      plan_first_alone[cycle] = 1'b0;
      plan_noise[cycle] = 1'b0;
      plan_reset[cycle] = 1'b0;
      plan_test_mode[cycle] = 1'b0;
      plan_tile[cycle] = '0;
      plan_chain[cycle] = CHAIN_ZERO;
      plan_hold_data[cycle] = 1'b0;
      plan_return[cycle] = '0;
      plan_stop[cycle] = 0;
      released[cycle] = 1'b0;
      own_word[cycle] = '0;
      own_block[cycle] = 1'b0;
      chain_judged[cycle] = 1'b1;
      limit_expected[cycle] = '0;
      limit_judged[cycle] = 1'b0;
      data_history[cycle] = '0;
      shift_history[cycle] = '0;
      valid_history[cycle] = 1'b0;
      first_history[cycle] = 1'b0;
      chain_history[cycle] = '0;
    end
  endtask

  // Tile, chain mode and test mode hold from a cycle to the end of the plan
  task automatic set_from(int cycle);
    if (cycle + 60 >= MAX_CYCLES) fatal($sformatf("plan of %s is too long", test_name));
    for (int later = cycle; later < MAX_CYCLES; later++) begin
      plan_tile[later] = 2'(tile_now);
      plan_chain[later] = chain_now;
      plan_test_mode[later] = test_mode_now;
    end
  endtask

  task automatic place_block(int block, int start);
    if (start + 60 >= MAX_CYCLES) fatal($sformatf("plan of %s is too long", test_name));
    for (int beat = 0; beat < 7; beat++) begin
      if (plan_block[start + beat] >= 0 || plan_reset[start + beat])
        fatal($sformatf("plan of %s: block %0d at cycle %0d meets another", test_name, block,
                        start));
      plan_block[start + beat] = block;
      plan_beat[start + beat] = beat;
      plan_first_alone[start + beat] = 1'b0;
      plan_noise[start + beat] = 1'b0;
    end
  endtask

  task automatic place_first_alone(int cycle);
    if (plan_block[cycle] < 0 && !plan_noise[cycle]) plan_first_alone[cycle] = 1'b1;
  endtask

  // Returns the first cycle in which beat 0 of a block may be on col_in
  task automatic place_reset(int start, int length, output int ready);
    int release_cycle;
    release_cycle = start + length;
    for (int cycle = start; cycle < release_cycle; cycle++) plan_reset[cycle] = 1'b1;
    // The synchronizer keeps the tile in reset for two edges after rst_n rises,
    // so the column bus may carry noise up to then. Test mode bypasses it.
    ready = plan_test_mode[release_cycle] ? release_cycle : release_cycle + 2;
    for (int cycle = start; cycle < ready; cycle++) begin
      plan_block[cycle] = -1;
      plan_first_alone[cycle] = 1'b0;
      plan_noise[cycle] = 1'b1;
    end

    // Beats planned from the reset on are not sent
    for (int cycle = ready; cycle < MAX_CYCLES; cycle++) plan_block[cycle] = -1;
  endtask

  // Blocks of the largest words meet the largest chain input
  task automatic plan_largest_inputs();
    for (int start = 0; start < cycle_count; start++)
      if (plan_block[start] >= 0 && plan_beat[start] == 0 && is_limit[plan_block[start]])
        for (int cycle = start + LATENCY - 2; cycle < start + LATENCY + 7; cycle++)
          plan_chain[cycle] = CHAIN_LARGEST;
  endtask

  // Expected words from the plan
  task automatic expect_plan();
    int stop;
    int tile;
    int word_cycle;
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      if (plan_test_mode[cycle])
        released[cycle] = !plan_reset[cycle];
      else
        released[cycle] = !plan_reset[cycle] && cycle >= 2 && !plan_reset[cycle - 1] &&
                          !plan_reset[cycle - 2];
    end

    // The three cycles from rst_n falling may still carry words of a dropped block
    for (int cycle = 0; cycle < cycle_count; cycle++)
      if (plan_reset[cycle] && (cycle == 0 || !plan_reset[cycle - 1]))
        for (int late = cycle; late < cycle + 3; late++) chain_judged[late] = 1'b0;
    for (int cycle = 0; cycle < 4; cycle++) chain_judged[cycle] = 1'b0;

    for (int start = 0; start < cycle_count; start++) begin
      if (plan_block[start] < 0 || plan_beat[start] != 0) continue;
      if (!released[start])
        fatal($sformatf("plan of %s: block at cycle %0d meets a reset", test_name, start));
      stop = start + LATENCY + 9;
      for (int cycle = start + 1; cycle < start + LATENCY + 9; cycle++)
        if (plan_reset[cycle]) begin
          stop = cycle;
          break;
        end
      tile = int'(plan_tile[start]);
      for (int pixel = 0; pixel < 9; pixel++) begin
        word_cycle = start + LATENCY + pixel;
        if (word_cycle >= stop) break;
        if (own_block[word_cycle])
          fatal($sformatf("plan of %s: two blocks meet in cycle %0d", test_name, word_cycle));
        own_word[word_cycle] = block_word[plan_block[start]][tile][pixel];
        own_block[word_cycle] = 1'b1;
        if (is_limit[plan_block[start]] && plan_chain[word_cycle - 2] == CHAIN_LARGEST) begin
          limit_expected[word_cycle] = limit_word[plan_block[start]][tile][pixel];
          limit_judged[word_cycle] = 1'b1;
        end
      end
    end
  endtask

  // Plans of the runs

  int order [MAX_BLOCKS];

  task automatic shuffle(int count);
    int other;
    int swap;
    for (int index = count - 1; index > 0; index--) begin
      other = random_below(index + 1);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
  endtask

  function automatic int pool_block();
    int pick;
    pick = random_below(image_count + shift_count + limit_count);
    if (pick < image_count) return image_first + pick;
    if (pick < image_count + shift_count) return shift_first + pick - image_count;
    return limit_first + pick - image_count - shift_count;
  endfunction

  function automatic int random_gap();
    case (random_below(10))
      0: return 10;
      1: return 11;
      2: return 13;
      3: return 17;
      4: return 18;
      5: return 27;
      6: return 9 + random_below(60);
      default: return 9;
    endcase
  endfunction

  function automatic int random_chain();
    case (random_below(4))
      0: return CHAIN_ZERO;
      1: return CHAIN_LARGEST;
      default: return CHAIN_RANDOM;
    endcase
  endfunction

  task automatic power_on(output int ready);
    set_from(0);
    place_reset(0, 6, ready);
  endtask

  task automatic plan_workload();
    int start;
    tile_now = 0;
    chain_now = CHAIN_ZERO;
    power_on(start);
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      plan_hold_data[cycle] = 1'b1;
      plan_noise[cycle] = 1'b0;
    end

    // As u_tile0 in the top: chain input zero, and the four tiles' sum back on the return bus
    for (int round = 0; round < 2; round++)
      for (int block = workload_first; block < workload_first + workload_count; block++) begin
        place_block(block, start);
        for (int pixel = 0; pixel < 9; pixel++)
          plan_return[start + LATENCY + 7 + pixel] =
              combine(combine(combine(block_word[block][0][pixel], block_word[block][1][pixel]),
                              block_word[block][2][pixel]), block_word[block][3][pixel]);
        start += 9;
      end
    cycle_count = start + 60;
    return_planned = 1'b1;
  endtask

  task automatic plan_blocks(int tile);
    int start;
    int count;
    int gap;
    tile_now = tile;
    chain_now = CHAIN_RANDOM;
    power_on(start);

    // Back to back, with the chain input changing every slot
    count = 0;
    for (int block = 0; block < block_count; block++)
      if (block < workload_first || block >= workload_first + workload_count) order[count++] = block;
    for (int index = 0; index < count; index++) begin
      chain_now = random_chain();
      set_from(start - 2);
      place_block(order[index], start);
      start += 9;
    end
    start += 50;

    // Shuffled, with gaps, and col_in_first alone in some idle cycles
    shuffle(count);
    for (int index = 0; index < count; index++) begin
      chain_now = random_chain();
      set_from(start - 2);
      place_block(order[index], start);
      gap = random_gap();
      for (int idle = start + 7; idle < start + gap; idle++)
        if (random_below(6) == 0) place_first_alone(idle);
      start += gap;
    end
    start += 50;

    // A reset while two blocks are in flight, then a block in the first cycle after it
    place_block(pool_block(), start);
    place_block(pool_block(), start + 9);
    place_reset(start + 9 + 3 + random_below(30), 4 + random_below(4), start);
    for (int index = 0; index < 12; index++) begin
      chain_now = random_chain();
      set_from(start - 2);
      place_block(pool_block(), start);
      start += 9;
    end
    cycle_count = start + 60;
  endtask

  task automatic plan_first();
    int start;
    int ready;
    tile_now = 0;
    chain_now = CHAIN_RANDOM;
    power_on(start);

    // In the first cycle after reset and just before the first block
    place_first_alone(start);
    place_first_alone(start + 1);
    place_first_alone(start + 4);
    start += 5;

    for (int tile = 0; tile < 4; tile++) begin
      // Every idle cycle between two blocks, for gaps of 9 to 26
      for (int gap = 9; gap <= 26; gap++) begin
        place_block(pool_block(), start);
        for (int idle = start + 7; idle < start + gap; idle++) place_first_alone(idle);
        start += gap;
      end

      // A single pulse at each distance after a block, then a long pulse
      for (int distance = 7; distance < 48; distance += 4) begin
        place_block(pool_block(), start);
        place_first_alone(start + distance);
        start += (distance < 8) ? 9 : distance + 1 + random_below(3);
      end
      for (int idle = start; idle < start + 25; idle++) place_first_alone(idle);
      start += 60;

      // On to the next tile_id through a reset with col_in_first alone in its first cycle
      tile_now = (tile + 1) % 4;
      place_reset(start, 4, ready);
      set_from(start + 1);
      place_first_alone(ready);
      place_block(pool_block(), ready + 1);
      start = ready + 10;
    end
    cycle_count = start + 60;
  endtask

  task automatic plan_resets();
    int start;
    int ready;
    int length;
    tile_now = 0;
    chain_now = CHAIN_RANDOM;
    power_on(start);

    // rst_n alone at every cycle of a block's life, with the block before it in flight
    for (int offset = 0; offset < 48; offset++) begin
      place_block(pool_block(), start);
      place_block(pool_block(), start + 9);
      length = 4 + random_below(4);
      tile_now = random_below(4);
      chain_now = random_chain();
      place_reset(start + 9 + offset, length, ready);
      set_from(start + 10 + offset);
      place_block(pool_block(), ready);
      place_block(pool_block(), ready + 9);
      start = ready + 18 + random_below(4) * 9;
      if (offset % 4 == 3) start += 45;
    end
    start += 50;

    // Test mode bypasses the synchronizer, so a block may start as rst_n rises
    for (int round = 0; round < 4; round++) begin
      place_block(pool_block(), start);
      test_mode_now = 1'b1;
      tile_now = round;
      set_from(start + 6 + 7 * round);
      place_reset(start + 5 + 7 * round, 4, ready);
      place_block(pool_block(), ready);
      place_block(pool_block(), ready + 9);
      start = ready + 60;
      test_mode_now = 1'b0;
      set_from(start + 1);
      place_reset(start, 4, ready);
      place_block(pool_block(), ready);
      start = ready + 60;
    end
    cycle_count = start + 60;
  endtask

  // The clock stops in the cycle after the edge, and rst_n falls while it is stopped
  task automatic plan_clock_stop();
    int start;
    int ready;
    int offsets [8] = '{2, 4, 8, 11, 13, 20, 33, 37};
    tile_now = 0;
    chain_now = CHAIN_RANDOM;
    power_on(start);
    stop_periods = 0;
    for (int index = 0; index < 8; index++) begin
      place_block(pool_block(), start);
      place_block(pool_block(), start + 9);
      plan_stop[start + offsets[index]] = 3 + index;
      stop_periods += 3 + index;
      tile_now = (index + 1) % 4;
      place_reset(start + offsets[index], 5, ready);
      set_from(start + offsets[index] + 1);
      place_block(pool_block(), ready);
      place_block(pool_block(), ready + 9);
      start = ready + 60;
    end
    cycle_count = start + 60;
  endtask

  // Drive and check

  int block_words_checked = 0;
  int idle_words_checked = 0;
  int limit_words_checked = 0;
  int firsts_alone = 0;
  int valid_cleared_stopped = 0;
  int first_cleared_stopped = 0;

  task automatic drive(int cycle);
    logic [127:0] noise;
    logic [63:0] value;
    int tile;
    noise = {next_random(), next_random()};
    tile = int'(plan_tile[cycle]);

    if (plan_stop[cycle] == 0) rst_n = !plan_reset[cycle];
    test_mode = plan_test_mode[cycle];
    tile_id = plan_tile[cycle];

    if (plan_block[cycle] >= 0) begin
      col_in_data = block_beat[plan_block[cycle]][plan_beat[cycle]];
      col_in_valid = 1'b1;
      col_in_first = plan_beat[cycle] == 0;
      if (plan_beat[cycle] == 0) col_in_shift = block_shift[plan_block[cycle]];
      else col_in_shift = plan_hold_data[cycle] ? 4'd0 : noise[127:124];
    end else begin
      if (!plan_hold_data[cycle]) col_in_data = noise[125:0];
      col_in_shift = plan_hold_data[cycle] ? 4'd0 : noise[127:124];
      col_in_valid = plan_noise[cycle] ? noise[126] : 1'b0;
      col_in_first = plan_noise[cycle] ? noise[127] : plan_first_alone[cycle];
      if (plan_first_alone[cycle]) firsts_alone++;
    end

    case (plan_chain[cycle])
      CHAIN_LARGEST: chain_in_data = largest_west[tile];
      CHAIN_RANDOM:
        chain_in_data = {23'(random_up_to(64'(largest_west[tile][47:25]))),
                         15'(random_up_to(64'(largest_west[tile][24:10]))),
                         10'(random_up_to(64'(largest_west[tile][9:0])))};
      default: chain_in_data = '0;
    endcase

    value = next_random();
    ret_in_data = return_planned ? plan_return[cycle] : value[47:0];

    data_history[cycle] = col_in_data;
    shift_history[cycle] = col_in_shift;
    valid_history[cycle] = col_in_valid;
    first_history[cycle] = col_in_first;
    chain_history[cycle] = chain_in_data;
  endtask

  task automatic check_equal(int cycle, string what, logic [127:0] got, logic [127:0] want);
    if (got !== want)
      error($sformatf("%s cycle %0d %s: got %0h, expected %0h", test_name, cycle, what, got,
                      want));
  endtask

  task automatic check(int cycle);
    bit column_passes;
    logic [47:0] expected;
    check_equal(cycle, "ret_out_data", 128'(ret_out_data), 128'(ret_in_data));
    if (cycle < 2) return;

    // col_in two cycles on, with the flags held low by the tile's reset
    column_passes = released[cycle] && released[cycle - 1] && released[cycle - 2];
    check_equal(cycle, "col_out_data", 128'(col_out_data), 128'(data_history[cycle - 2]));
    check_equal(cycle, "col_out_shift", 128'(col_out_shift), 128'(shift_history[cycle - 2]));
    check_equal(cycle, "col_out_valid", 128'(col_out_valid),
                128'(valid_history[cycle - 2] && column_passes));
    check_equal(cycle, "col_out_first", 128'(col_out_first),
                128'(first_history[cycle - 2] && column_passes));

    // Chain input two cycles back plus the tile's own word, zero outside blocks
    if (!chain_judged[cycle]) return;
    expected = combine(chain_history[cycle - 2], own_word[cycle]);
    check_equal(cycle, own_block[cycle] ? "chain_out_data" : "chain_out_data (no block)",
                128'(chain_out_data), 128'(expected));
    if (own_block[cycle]) block_words_checked++;
    else idle_words_checked++;
    if (limit_judged[cycle]) begin
      check_equal(cycle, "chain_out_data (largest input)", 128'(chain_out_data),
                  128'(limit_expected[cycle]));
      limit_words_checked++;
    end
  endtask

  // With the clock stopped, rst_n must clear the flags at once
  task automatic stop_clock(int cycle);
    logic [125:0] data_before;
    logic [47:0]  chain_before;
    bit           valid_before;
    bit           first_before;
    #(period_ns);
    data_before = col_out_data;
    chain_before = chain_out_data;
    valid_before = col_out_valid;
    first_before = col_out_first;
    rst_n = 1'b0;
    #(period_ns);
    check_equal(cycle, "col_out_valid, clock stopped in reset", 128'(col_out_valid), 128'(0));
    check_equal(cycle, "col_out_first, clock stopped in reset", 128'(col_out_first), 128'(0));
    check_equal(cycle, "col_out_data, clock stopped", 128'(col_out_data), 128'(data_before));
    check_equal(cycle, "chain_out_data, clock stopped", 128'(chain_out_data), 128'(chain_before));
    if (valid_before && !col_out_valid) valid_cleared_stopped++;
    if (first_before && !col_out_first) first_cleared_stopped++;
    #((plan_stop[cycle] - 2) * period_ns);
  endtask

  // Watchdog

  real watchdog_ns = 0.0;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    if (!finished) fatal($sformatf("watchdog: %s still running after %0.0f ns", test_name,
                                   watchdog_ns));
  end

  // Run

  initial begin
    longint seed = 1;
    int tile = 0;
    int period_ps;
    real quarter_ns;
    real rest_ns;
    real tail_ns;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tile_id=%d", tile));
    if (!$value$plusargs("test=%s", test_name)) fatal("no +test= given");
    random_state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;

    // Split the period into whole picoseconds, so that the four steps add up to it
    period_ps = int'(period_ns * 1000.0);
    quarter_ns = real'(period_ps / 4) / 1000.0;
    rest_ns = real'(period_ps / 2 - period_ps / 4) / 1000.0;
    tail_ns = real'(period_ps - period_ps / 2 - period_ps / 4) / 1000.0;

    // A falling edge at 1 ns, so that the reset acts before the first clock edge
    #1;
    rst_n = 1'b0;

    read_blocks("tests/cases/tile_blocks.hex", image_first, image_count);
    read_blocks("tests/cases/tile_bench_shifts.hex", shift_first, shift_count);
    read_blocks("tests/cases/tile_bench_workload.hex", workload_first, workload_count);
    read_limits("tests/cases/tile_bench_limits.hex");

    clear_plan();
    case (test_name)
      "workload": plan_workload();
      "blocks": plan_blocks(tile);
      "first": plan_first();
      "resets": plan_resets();
      "clock_stop": plan_clock_stop();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    plan_largest_inputs();
    expect_plan();
    $display("INFO %s: %0d blocks loaded, %0d cycles, period %0.3f ns, seed %0d", test_name,
             block_count, cycle_count, period_ns, seed);
    watchdog_ns = (cycle_count + stop_periods + 1000) * period_ns;

    // Inputs change a quarter period after the edge and outputs are judged a
    // quarter period after the falling edge, so that no change meets an edge.
    #(quarter_ns);
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      clk = 1'b1;
      #(quarter_ns);
      drive(cycle);
      #(rest_ns);
      clk = 1'b0;
      if (plan_stop[cycle] > 0) stop_clock(cycle);
      #(quarter_ns);
      check(cycle);
      #(tail_ns);
    end

    $display("CHECK %s: %0d chain words of blocks, %0d outside blocks, %0d with the largest input",
             test_name, block_words_checked, idle_words_checked, limit_words_checked);
    $display("CHECK %s: %0d cycles with col_in_first alone, %0d and %0d flags cleared with the clock stopped",
             test_name, firsts_alone, valid_cleared_stopped, first_cleared_stopped);
    if (block_words_checked == 0 || idle_words_checked == 0)
      error("no chain word of a block or outside blocks was checked");
    if (test_name == "blocks" && limit_words_checked < 2 * 9 * limit_count)
      error($sformatf("only %0d words with the largest chain input checked", limit_words_checked));
    if (test_name == "first" && firsts_alone < 500)
      error($sformatf("only %0d cycles with col_in_first alone", firsts_alone));
    if (test_name == "clock_stop" && (valid_cleared_stopped < 3 || first_cleared_stopped < 1))
      error("the clock never stopped with col_out_valid and col_out_first high");
    finish_run();
  end

endmodule
