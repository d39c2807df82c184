// Tag compare and way select of one copy
module l2_lookup
  import l2_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 capture,
  input  logic [TAG_BITS-1:0]                  compare_tag,
  input  logic [WAY_BITS-1:0]                  named_way,
  input  logic [WAYS-1:0]                      filled,
  input  logic [WAYS-1:0][TAG_WORD_BITS-1:0]   tag_words,
  input  logic [WAYS-1:0][DATA_BITS-1:0]       beats,
  input  logic [ROW_BITS-1:0]                  row,
  output lookup_result_t                       result
);

  lookup_result_t next_result;
  logic [WAYS-1:0] match;
  logic [WAYS-1:0] mismatch;
  logic result_clock;

  always_comb begin
    // Compare the four tags
    for (int way = 0; way < WAYS; way++) begin
      next_result.valid[way] = tag_words[way][TAG_BITS];
      next_result.tag_bad[way] = ^tag_words[way];
      match[way] = next_result.valid[way] && !next_result.tag_bad[way] && tag_words[way][TAG_BITS-1:0] == compare_tag;
      mismatch[way] = beat_parity(beats[way]) != row[PARITY_BITS*way +: PARITY_BITS];
    end

    // Select the hit way with an AND-OR, so the select is no deeper than the match. A way with a
    // bad tag never hits.
    next_result.hit = |match;
    next_result.hit_way = '0;
    next_result.data = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (match[way]) begin
        next_result.hit_way = WAY_BITS'(way);
      end
      next_result.data = next_result.data | (beats[way] & {DATA_BITS{match[way]}});
    end

    // Flag the valid ways whose beat fails its parity, and the ways whose fill has written this beat
    // before their tag. A store writes the parity bytes of every way into both copies, so a beat
    // that a fill has written must be checked before its tag is valid.
    next_result.data_bad = (next_result.valid | filled) & mismatch;

    // Select the repair or victim way
    next_result.named_data = beats[named_way];
    next_result.named_tag = tag_words[named_way];
    next_result.row = row;
  end

  l2_clock_gate u_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result <= next_result;
  end

endmodule
