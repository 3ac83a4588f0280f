// Block packer testbench

module tb_block_packer;

  parameter int P = 2;
  localparam int SLOTS = 2 * P;
  localparam int GROUPS = 20 / SLOTS;
  localparam int CYCLES = 200000;
  localparam int RESIDUE_LIMIT = 174;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic use_client = 1'b0;
  logic [SLOTS-1:0] client_valid = '0;
  logic [SLOTS-1:0][65:0] client_data;
  logic client_marker_round = 1'b0;
  logic [SLOTS-1:0] replacement_valid = '0;
  logic [SLOTS-1:0][65:0] replacement_data;
  logic [P-1:0] word_valid;
  logic [P-1:0][127:0] word_data;
  logic [2:0] accepted_blocks;
  logic client_selected;

  block_packer #(.P(P)) dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .client_taken(),
    .taken_blocks()
  );

  always #354 clk = !clk;

  bit break_model;
  int errors = 0;
  bit stream[$];
  longint blocks_expected = 0;
  longint blocks_reported = 0;
  longint words_checked = 0;
  longint client_blocks = 0;
  int residue_peak = 0;
  bit model_client = 1'b0;

  // client source state
  int group = 0;
  int gap = 0;
  int round_count = 0;
  int marker_every = 3;
  int minimum_gap = 1;
  bit marker_round = 1'b0;
  bit replacement_paused = 1'b0;

  // draw the next client group and replacement blocks
  task automatic drive_inputs();
    client_valid = '0;
    client_marker_round = 1'b0;
    if (group > 0 || gap == 0) begin
      if (group == 0) begin
        marker_round = (round_count % marker_every) == 0;
        round_count++;
        client_marker_round = marker_round;
      end
      client_valid = '1;
      group++;
      if (group == GROUPS) begin
        group = 0;
        gap = minimum_gap + (($urandom % 4) == 0 ? int'($urandom % 12) : 0);
      end
    end else begin
      gap--;
    end
    for (int k = 0; k < SLOTS; k++) begin
      client_data[k] = {$urandom, $urandom, $urandom};
      replacement_data[k] = {$urandom, $urandom, $urandom};
    end
    replacement_valid = '0;
    if (!replacement_paused) begin
      replacement_valid[0] = 1'b1;
      replacement_valid[1] = ($urandom % 9) == 0;
    end
  endtask

  // apply the selection rule to this edge
  task automatic model_edge();
    logic [SLOTS-1:0] valid;
    logic [SLOTS-1:0][65:0] data;
    bit take;
    if (model_client) begin
      take = use_client;
    end else begin
      take = use_client && client_marker_round;
    end
    model_client = take;
    valid = take ? client_valid : replacement_valid;
    data = take ? client_data : replacement_data;
    for (int k = 0; k < SLOTS; k++) begin
      if (valid[k]) begin
        blocks_expected++;
        if (take) begin
          client_blocks++;
        end
        for (int i = 0; i < 66; i++) begin
          stream.push_back(data[k][i]);
        end
      end
    end
  endtask

  task automatic check_outputs(input int cycle);
    logic [127:0] expected;
    for (int w = 0; w < P; w++) begin
      if (word_valid[w]) begin
        if (w > 0 && !word_valid[w - 1]) begin
          errors++;
          $display("cycle %0d: word valid not thermometer %b", cycle, word_valid);
        end
        if (stream.size() < 128) begin
          errors++;
          $display("cycle %0d: word out with only %0d bits in the stream", cycle, stream.size());
          continue;
        end
        for (int i = 0; i < 128; i++) begin
          expected[i] = stream.pop_front();
        end
        if (break_model && words_checked == 1000) begin
          expected[77] = !expected[77];
        end
        words_checked++;
        if (word_data[w] !== expected) begin
          errors++;
          if (errors < 10) begin
            $display("cycle %0d word %0d: %h, expected %h", cycle, w, word_data[w], expected);
          end
        end
      end
    end
    blocks_reported += accepted_blocks;
    if (client_selected !== model_client) begin
      errors++;
      if (errors < 10) begin
        $display("cycle %0d: client_selected %b, expected %b", cycle, client_selected, model_client);
      end
    end
    if (int'(dut.residue_count) > residue_peak) begin
      residue_peak = int'(dut.residue_count);
    end
  endtask

  task automatic run_cycles(input int count, input int cycle_base);
    for (int cycle = cycle_base; cycle < cycle_base + count; cycle++) begin
      drive_inputs();
      if (cycle % 997 == 0) begin
        use_client = ($urandom % 3) != 0;
      end
      @(posedge clk);
      model_edge();
      @(negedge clk);
      check_outputs(cycle);
      if (cycle % 20000 == 0) begin
        $display("cycle %0d: %0d words checked, %0d client blocks, residue peak %0d, %0d errors", cycle, words_checked, client_blocks, residue_peak, errors);
      end
    end
  endtask

  initial begin
    break_model = $test$plusargs("break");

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("reset released");

    // replacement alone
    use_client = 1'b0;
    for (int cycle = 0; cycle < 5000; cycle++) begin
      drive_inputs();
      replacement_paused = (cycle / 700) % 3 == 2;
      @(posedge clk);
      model_edge();
      @(negedge clk);
      check_outputs(cycle);
    end
    replacement_paused = 1'b0;
    $display("replacement alone: %0d words checked, %0d errors", words_checked, errors);

    // client rounds back to back with the minimum gap
    use_client = 1'b1;
    minimum_gap = 1;
    for (int cycle = 5000; cycle < 30000; cycle++) begin
      drive_inputs();
      @(posedge clk);
      model_edge();
      @(negedge clk);
      check_outputs(cycle);
    end
    $display("client at the minimum gap: %0d words, %0d client blocks, residue peak %0d, %0d errors", words_checked, client_blocks, residue_peak, errors);

    // random switching
    run_cycles(CYCLES, 30000);

    // drain
    use_client = 1'b0;
    replacement_paused = 1'b1;
    for (int cycle = 0; cycle < 50; cycle++) begin
      drive_inputs();
      @(posedge clk);
      model_edge();
      @(negedge clk);
      check_outputs(cycle);
    end

    if (stream.size() >= 128) begin
      errors++;
      $display("%0d bits left in the stream after the drain", stream.size());
    end
    if (blocks_reported != blocks_expected) begin
      errors++;
      $display("accepted_blocks sums to %0d, expected %0d", blocks_reported, blocks_expected);
    end
    if (residue_peak > RESIDUE_LIMIT) begin
      errors++;
      $display("residue reached %0d bits, above %0d", residue_peak, RESIDUE_LIMIT);
    end
    if (client_blocks == 0) begin
      errors++;
      $display("no client block was mapped");
    end
    if (errors == 0) begin
      $display("PASS tb_block_packer: %0d words, %0d client blocks, residue peak %0d", words_checked, client_blocks, residue_peak);
    end else begin
      $display("FAIL tb_block_packer: %0d errors", errors);
    end
    $finish;
  end

endmodule
