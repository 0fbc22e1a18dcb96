module wfp_out_receiver #(
  parameter int MAX_RECORDS = 256
) (
  input  logic        dig_clk,
  input  logic        out_clk,
  input  logic        out_valid,
  input  logic [15:0] out_data,
  input  longint      now,
  input  logic        armed,
  input  logic        reset_applied
);

  localparam int WORDS = 304;
  localparam int SHOT_CYCLES_WORD = 16;

  logic [15:0] expected [MAX_RECORDS * WORDS];
  bit          optional [MAX_RECORDS];
  logic [31:0] compared [MAX_RECORDS];
  int          records = 0;

  // framing only without a case
  bit          check_records = 1'b0;
  string       run = "";

  int          next_expected = 0;
  int          received = 0;
  int          cut_records = 0;
  int          errors = 0;
  int          bad_records = 0;
  int          worst_shot_cycles = 0;
  int          worst_drop_count = 0;
  int          last_fire_id = -1;

  // each record as received, for the peak-load window
  int          got_fire [MAX_RECORDS];
  logic [15:0] got_flags [MAX_RECORDS];
  int          got_cycles [MAX_RECORDS];
  longint      got_first [MAX_RECORDS];
  longint      got_last [MAX_RECORDS];
  longint      first_edge = 0;

  logic [15:0] word [WORDS];
  int          position = 0;
  bit          in_record = 1'b0;
  int          gap = 2;
  longint      out_clk_edges = 0;

  task automatic clear();
    records = 0;
    check_records = 1'b0;
    run = "";
    next_expected = 0;
    received = 0;
    cut_records = 0;
    errors = 0;
    bad_records = 0;
    worst_shot_cycles = 0;
    worst_drop_count = 0;
    last_fire_id = -1;
    first_edge = 0;
    position = 0;
    in_record = 1'b0;
    gap = 2;
    out_clk_edges = 0;
  endtask

  task automatic error(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR receiver at edge %0d: %s", now, text);
  endtask

  // match and compare one record
  task automatic take_record();
    int mismatches;
    int skipped;
    if (received < MAX_RECORDS) begin
      got_fire[received] = word[1];
      got_flags[received] = word[2];
      got_cycles[received] = word[SHOT_CYCLES_WORD];
      got_first[received] = first_edge;
      got_last[received] = now;
    end
    received++;
    last_fire_id = word[1];
    if (word[SHOT_CYCLES_WORD] > worst_shot_cycles)
      worst_shot_cycles = word[SHOT_CYCLES_WORD];
    if (word[14] > worst_drop_count)
      worst_drop_count = word[14];
    if (word[0] != 16'h5746)
      error($sformatf("record %0d starts with 0x%04h, not the sync word", received - 1, word[0]));
    if (!check_records)
      return;
    skipped = 0;
    while (next_expected < records && optional[next_expected] && expected[next_expected * WORDS + 1] != word[1]) begin
      next_expected++;
      skipped++;
    end
    if (next_expected >= records) begin
      error($sformatf("record for fire id %0d comes after the last expected record", word[1]));
      return;
    end
    mismatches = 0;
    for (int index = 0; index < WORDS; index++) begin
      if (index != SHOT_CYCLES_WORD && (index >= 32 || compared[next_expected][index])
          && word[index] != expected[next_expected * WORDS + index]) begin
        mismatches++;
        if (mismatches <= 8 && bad_records < 4)
          $display("MISMATCH run %s record %0d fire %0d word %0d expected 0x%04h got 0x%04h",
                   run, next_expected, expected[next_expected * WORDS + 1], index,
                   expected[next_expected * WORDS + index], word[index]);
      end
    end
    if (mismatches > 0) begin
      bad_records++;
      errors++;
      $display("ERROR receiver: record %0d (fire id %0d) differs in %0d words", next_expected,
               expected[next_expected * WORDS + 1], mismatches);
    end
    next_expected++;
  endtask

  // records never received
  task automatic check_complete();
    for (int index = next_expected; index < records; index++)
      if (!optional[index])
        error($sformatf("record %0d (fire id %0d) never came", index, expected[index * WORDS + 1]));
  endtask

  always @(posedge out_clk)
    out_clk_edges++;

  // sampled on falling dig_clk edges
  always @(negedge dig_clk) begin
    if (armed) begin
      if (out_valid) begin
        if (!in_record) begin
          if (gap < 2)
            error($sformatf("only %0d idle cycles before a record", gap));
          in_record = 1'b1;
          position = 0;
          first_edge = now;
        end
        word[position] = out_data;
        position++;
        if (position == WORDS) begin
          take_record();
          in_record = 1'b0;
          gap = 0;
        end
      end else begin
        if (in_record) begin
          if (reset_applied) begin
            cut_records++;
            $display("NOTE receiver: a record of fire id %0d ended after %0d words during a reset", word[1], position);
          end else begin
            error($sformatf("a record ended after %0d words", position));
          end
          in_record = 1'b0;
        end
        if (out_data != 0 && !reset_applied)
          error($sformatf("out_data is 0x%04h while out_valid is low", out_data));
        if (gap < 1000)
          gap++;
      end
    end else begin
      in_record = 1'b0;
      gap = 2;
    end
  end

endmodule
