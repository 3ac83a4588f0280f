// Front chain testbench

module tb_front_chain;

  parameter int P = 2;
  localparam int SLOTS = 2 * P;
  localparam int LANES = 20;
  localparam int INTERVAL = 64;
  localparam int INTERVAL_CYCLES = INTERVAL * 18;
  localparam logic [63:0] LOCAL_FAULT = 64'h0000_0000_0100_004B;

  logic clk_rx = 1'b0;
  logic clk_core = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic realign_request = 1'b0;
  logic pause = 1'b0;
  logic use_client = 1'b0;
  logic client_enable = 1'b0;

  always #775 clk_rx = !clk_rx;
  always #354 clk_core = !clk_core;

  logic [LANES-1:0] rx_rst_n = '0;
  logic [LANES-1:0] lock_request = '0;
  logic [LANES-1:0] slip = '0;
  logic [LANES-1:0] block_valid;
  logic [LANES-1:0][65:0] block_data;
  logic [LANES-1:0] block_marker;
  logic [LANES-1:0][4:0] block_lane;
  logic [LANES-1:0] am_lock;
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][65:0] head_data;
  logic [LANES-1:0] head_marker;
  logic [LANES-1:0] head_bip_error;
  logic [LANES-1:0][4:0] head_lane;
  logic [LANES-1:0][5:0] fill;
  logic [LANES-1:0] overflow;
  logic [LANES-1:0] arrived;
  logic [4:0] arrivals;
  logic [LANES-1:0] lane_locked;
  logic [LANES-1:0] pop;
  logic [LANES-1:0] flush;
  logic aligned;
  logic align_loss_event;
  logic [LANES-1:0][4:0] stream_of_lane;
  logic [SLOTS-1:0] read_valid;
  logic [SLOTS-1:0][4:0] read_stream;
  logic [SLOTS-1:0][19:0] read_select;
  logic read_round_start;
  logic [SLOTS-1:0] client_valid;
  logic [SLOTS-1:0][65:0] client_data;
  logic client_marker_round;
  logic client_taken;
  logic [2:0] taken_blocks;
  logic [SLOTS-1:0] replacement_valid;
  logic [SLOTS-1:0][65:0] replacement_data;
  logic [P-1:0] word_valid;
  logic [P-1:0][127:0] word_data;
  logic [2:0] accepted_blocks;
  logic client_selected;

  client_streams #(.LANES(LANES), .INTERVAL(INTERVAL)) u_client (
    .clk_rx(clk_rx),
    .lock_request(lock_request),
    .slip(slip),
    .block_valid(block_valid),
    .block_data(block_data),
    .block_marker(block_marker),
    .block_lane(block_lane),
    .am_lock(am_lock)
  );

  for (genvar s = 0; s < LANES; s++) begin : g_store
    deskew_lane u_store (
      .clk_rx(clk_rx),
      .rx_rst_n(rx_rst_n[s]),
      .block_valid(block_valid[s]),
      .block_data(block_data[s]),
      .block_marker(block_marker[s]),
      .block_bip_error(1'b0),
      .block_lane(block_lane[s]),
      .am_lock(am_lock[s]),
      .clk_core(clk_core),
      .core_rst_n(core_rst_n),
      .scan_en(scan_en),
      .flush(flush[s]),
      .pop(pop[s]),
      .head_valid(head_valid[s]),
      .head_data(head_data[s]),
      .head_marker(head_marker[s]),
      .head_bip_error(head_bip_error[s]),
      .head_lane(head_lane[s]),
      .fill(fill[s]),
      .arrived(arrived[s]),
      .overflow(overflow[s]),
      .lane_locked(lane_locked[s])
    );
  end

  deskew_ctrl #(.P(P)) u_ctrl (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_marker(head_marker),
    .head_lane(head_lane),
    .fill(fill),
    .arrived(arrived),
    .overflow(overflow),
    .lane_locked(lane_locked),
    .realign_request(realign_request),
    .round_ready(1'b1),
    .pop(pop),
    .flush(flush),
    .aligned(aligned),
    .align_loss_event(align_loss_event),
    .stream_of_lane(stream_of_lane),
    .read_valid(read_valid),
    .read_stream(read_stream),
    .read_select(read_select),
    .read_round_start(read_round_start),
    .arrivals(arrivals)
  );

  lane_reorder #(.P(P)) u_reorder (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_data(head_data),
    .head_marker(head_marker),
    .read_valid(read_valid),
    .read_select(read_select),
    .read_round_start(read_round_start),
    .block_valid(client_valid),
    .block_data(client_data),
    .block_marker_round(client_marker_round)
  );

  replacement_gen #(.P(P)) u_replacement (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .pause(pause),
    .client_taken(client_taken),
    .client_blocks(taken_blocks),
    .client_arrivals(arrivals),
    .block_valid(replacement_valid),
    .block_data(replacement_data)
  );

  block_packer #(.P(P)) u_packer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .use_client(use_client),
    .client_valid(client_valid),
    .client_data(client_data),
    .client_marker_round(client_marker_round),
    .replacement_valid(replacement_valid),
    .replacement_data(replacement_data),
    .word_valid(word_valid),
    .word_data(word_data),
    .accepted_blocks(accepted_blocks),
    .client_selected(client_selected),
    .client_taken(client_taken),
    .taken_blocks(taken_blocks)
  );

  // stand in for the engine's client enable
  always @(posedge clk_core) begin
    use_client <= core_rst_n && aligned && client_enable;
  end

  // Checker of the mapped stream

  bit break_model;
  int errors = 0;
  bit stream[$];
  longint words_seen = 0;
  longint blocks_reported = 0;
  longint client_blocks = 0;
  longint client_runs = 0;
  longint replacement_blocks = 0;
  longint lf_checked = 0;
  bit in_client = 1'b0;
  int last_lane = 0;
  longint last_index = 0;
  bit descrambler[$];

  function automatic logic [28:0] block_tag(input int lane, input longint index);
    return 29'((index * 2654435761) ^ (lane * 40503) ^ (index >> 7));
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors < 20) begin
      $display("%0t: %s", $time, message);
    end
  endtask

  // classify one block of the stream and check its order
  task automatic check_block(input logic [65:0] block);
    int lane;
    longint index;
    bit plain;
    lane = int'(block[4:0]);
    index = longint'(block[36:5]);
    if (lane < LANES && block[65:37] == block_tag(lane, index)) begin
      if (!in_client) begin
        if (lane != 0 || index % INTERVAL != 0) begin
          report($sformatf("client starts at lane %0d block %0d", lane, index));
        end
        client_runs++;
      end else if (lane == 0 && index != last_index + 1) begin
        report($sformatf("round of block %0d after %0d", index, last_index));
      end else if (lane != 0 && (lane != last_lane + 1 || index != last_index)) begin
        report($sformatf("lane %0d block %0d after lane %0d block %0d", lane, index, last_lane, last_index));
      end
      in_client = 1'b1;
      last_lane = lane;
      last_index = index;
      client_blocks++;
      descrambler.delete();
    end else begin
      if (in_client) begin
        descrambler.delete();
      end
      in_client = 1'b0;
      replacement_blocks++;
      if (block[1:0] != 2'b01) begin
        report($sformatf("replacement block with sync header %b%b", block[0], block[1]));
      end
      for (int j = 0; j < 64; j++) begin
        if (descrambler.size() >= 58) begin
          plain = block[2 + j] ^ descrambler[descrambler.size() - 39] ^ descrambler[descrambler.size() - 58];
          lf_checked++;
          if (plain != LOCAL_FAULT[j]) begin
            report($sformatf("replacement payload bit %0d descrambles to %b", j, plain));
          end
          void'(descrambler.pop_front());
        end
        descrambler.push_back(block[2 + j]);
      end
    end
  endtask

  // Pacing account: the blocks that the packer accepted less the nominal 103,125 / 93,060 blocks a
  // cycle, and over the cycles that map the client less the client's blocks written into the stores
  // in those cycles instead. A switch that maps the client's blocks at their own time leaves the
  // account where it was.
  localparam real NOMINAL_RATE = 103125.0 / 93060.0;
  localparam real CLIENT_RATE = 20.0 * 708.0 / (8.25 * 1550.0);
  real pacing_account = 0.0;
  longint source_blocks = 0;
  longint source_at_edge = 0;
  longint source_counted = 0;

  always @(posedge clk_rx) begin
    source_blocks <= source_blocks + longint'($countones(block_valid & am_lock));
  end

  // take the writes of each core cycle at its closing edge, where the packer registers that cycle's source
  always @(posedge clk_core) begin
    source_at_edge = source_blocks;
  end

  always @(negedge clk_core) begin
    if (core_rst_n && !pause) begin
      pacing_account += real'(accepted_blocks) - (client_selected ? real'(source_at_edge - source_counted) : NOMINAL_RATE);
    end
    source_counted = source_at_edge;
  end

  always @(negedge clk_core) begin
    logic [65:0] block;
    if (core_rst_n) begin
      blocks_reported += accepted_blocks;
      for (int w = 0; w < P; w++) begin
        if (word_valid[w]) begin
          words_seen++;
          for (int i = 0; i < 128; i++) begin
            stream.push_back(word_data[w][i]);
          end
          if (break_model && words_seen == 3000) begin
            stream[stream.size() - 100] = !stream[stream.size() - 100];
          end
        end
      end
      while (stream.size() >= 66) begin
        for (int i = 0; i < 66; i++) begin
          block[i] = stream.pop_front();
        end
        check_block(block);
      end
    end
  end

  // Sequence

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_aligned(input string phase);
    int waited;
    waited = 0;
    while (!aligned && waited < 5 * INTERVAL_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (!aligned) begin
      report($sformatf("%s: no alignment", phase));
    end
    $display("%0t: %s: aligned after %0d cycles", $time, phase, waited);
  endtask

  task automatic progress(input string phase);
    $display("%0t: %s: %0d words, %0d client blocks in %0d runs, %0d replacement blocks, %0d errors", $time, phase, words_seen, client_blocks, client_runs, replacement_blocks, errors);
  endtask

  // SWITCHES client parts, each ended by a forced replacement or a realignment request
  localparam int SWITCHES = 60;
  localparam real PACING_LIMIT = 0.5;

  task automatic pacing_cycles(input string phase, input bit realign);
    real account_before;
    real drift;
    longint runs_before;
    wait_aligned({phase, " cycles"});
    wait(client_selected);
    // the account settles at a round boundary
    wait_core(INTERVAL_CYCLES / 4);
    account_before = pacing_account;
    runs_before = client_runs;
    for (int cycle = 0; cycle < SWITCHES; cycle++) begin
      if (realign) begin
        @(negedge clk_core);
        realign_request = 1'b1;
        @(negedge clk_core);
        realign_request = 1'b0;
        wait_core(100);
      end else begin
        client_enable = 1'b0;
        wait_core(280 + int'($urandom % 290));
        client_enable = 1'b1;
      end
      wait_aligned({phase, " cycle"});
      wait(client_selected);
      wait_core(140 + int'($urandom % 710));
    end
    wait_core(INTERVAL_CYCLES / 4);
    drift = (pacing_account - account_before) / real'(SWITCHES);
    $display("%0t: %s cycles: %0d client parts, account %0.2f blocks a switch", $time, phase, client_runs - runs_before, drift);
    if (drift > PACING_LIMIT || drift < -PACING_LIMIT) begin
      report($sformatf("%s cycles moved the pacing account by %0.2f blocks a switch", phase, drift));
    end
    if (client_runs - runs_before < SWITCHES) begin
      report($sformatf("%s cycles: %0d client parts", phase, client_runs - runs_before));
    end
    progress({phase, " cycles"});
  endtask

  initial begin
    longint client_before;
    break_model = $test$plusargs("break");

    // reset
    wait_core(10);
    rx_rst_n = '1;
    core_rst_n = 1'b1;
    $display("%0t: resets released", $time);

    // replacement with pauses
    for (int i = 0; i < 6; i++) begin
      pause = i % 3 == 2;
      wait_core(700);
    end
    pause = 1'b0;
    progress("replacement");

    // align and map the client
    client_enable = 1'b1;
    lock_request = '1;
    wait_aligned("first alignment");
    wait_core(3 * INTERVAL_CYCLES);
    progress("client");

    // force the replacement for a while
    client_enable = 1'b0;
    wait_core(INTERVAL_CYCLES / 2);
    client_enable = 1'b1;
    wait_core(3 * INTERVAL_CYCLES);
    progress("client again");

    // realign
    @(negedge clk_core);
    realign_request = 1'b1;
    @(negedge clk_core);
    realign_request = 1'b0;
    wait_core(100);
    wait_aligned("realign");
    wait_core(3 * INTERVAL_CYCLES);
    progress("after realign");

    // Switch to the replacement and back every few hundred cycles, then realign every few hundred
    // cycles. Each client part must carry the client's blocks of its own time: without pacing
    // across the switch the account rises by about half a round, 10 blocks, at each switch.
    pacing_cycles("force", 0);
    pacing_cycles("realign", 1);

    // check that the client carried its rate
    // Four marker intervals take 4 * 1280 / CLIENT_RATE core cycles. The stores hand out the blocks in
    // rounds, at times two rounds at once, and the packer holds up to 176 bits, so the count may fall
    // short by two rounds and three blocks.
    client_before = client_blocks;
    wait_core(int'(4.0 * INTERVAL * LANES / CLIENT_RATE));
    if (client_blocks - client_before < 4 * INTERVAL * LANES - 2 * LANES - 3) begin
      report($sformatf("client carried %0d blocks in 4 intervals", client_blocks - client_before));
    end
    progress("rate");

    // drain
    client_enable = 1'b0;
    pause = 1'b1;
    wait_core(50);
    if (blocks_reported * 66 < words_seen * 128 || blocks_reported * 66 - words_seen * 128 >= 176) begin
      report($sformatf("accepted_blocks %0d against %0d words", blocks_reported, words_seen));
    end
    if (client_runs < 3 || lf_checked < 100000) begin
      report($sformatf("%0d client runs, %0d replacement bits checked", client_runs, lf_checked));
    end

    if (errors == 0) begin
      $display("PASS tb_front_chain: %0d words, %0d client blocks in %0d runs, %0d replacement blocks", words_seen, client_blocks, client_runs, replacement_blocks);
    end else begin
      $display("FAIL tb_front_chain: %0d errors", errors);
    end
    $finish;
  end

endmodule
