// Case table of the replacement rule ECO: the frozen rule behind the input patch against the settled rule.
module patch_cases;

  logic [63:0] entry;
  logic [14:0] tag;
  logic [44:0] address;
  logic [2:0]  threshold;
  logic [63:0] result;

  // INPUT PATCH
  // The same gates as the layout patch: the limit T' = max(T, 1), the confidence compare as a carry
  // chain of majority gates, the tag select on "confident" alone and address bit 0 on a confident miss.
  wire [2:0]  limit         = (threshold == 3'd0) ? 3'd1 : threshold;
  wire [2:0]  not_limit     = ~limit;
  wire        at_least0     = entry[0] | not_limit[0];
  wire        at_least1     = (entry[1] & not_limit[1]) | (entry[1] & at_least0) | (not_limit[1] & at_least0);
  wire        at_least2     = (entry[2] & not_limit[2]) | (entry[2] & at_least1) | (not_limit[2] & at_least1);
  wire        confident     = entry[63] & at_least2;
  wire        kept_miss     = confident & (|(entry[62:48] ^ tag));
  wire [14:0] patched_tag   = confident ? entry[62:48] : tag;
  // A wrong patch for the check's own test (+wrong_address_bit): address bit 0 not inverted on a
  // confident miss.
  logic       wrong_bit;
  wire        patched_bit   = wrong_bit ? (kept_miss ? entry[3] : address[0])
                                        : (kept_miss | address[0]) & ~(kept_miss & entry[3]);

  lap_apt_update frozen (
    .entry(entry),
    .tag(patched_tag),
    .address({address[44:1], patched_bit}),
    .result(result)
  );

  // SETTLED RULE
  // Written from the rule's case list, not from the RTL.
  function automatic [63:0] settled(input [63:0] stored, input [14:0] train_tag, input [44:0] train_address,
                                    input [2:0] limit);
    logic [2:0] confidence;
    logic       valid;
    logic       keep;
    begin
      valid      = stored[63];
      confidence = stored[2:0];
      keep       = valid && confidence != 0 && confidence >= limit;
      if (valid && stored[62:48] == train_tag && stored[47:3] == train_address)
        settled = {1'b1, stored[62:3], confidence == 7 ? 3'd7 : confidence + 3'd1};
      else if (valid && stored[62:48] == train_tag && confidence != 0)
        settled = {1'b1, stored[62:3], confidence - 3'd1};
      else if (valid && stored[62:48] == train_tag)
        settled = {1'b1, stored[62:48], train_address, 3'd0};
      else if (keep)
        settled = {1'b1, stored[62:3], confidence - 3'd1};
      else
        settled = {1'b1, train_tag, train_address, 3'd0};
    end
  endfunction

  // CASES
  // Every valid bit, confidence and threshold, with the tag equal or differing in one bit or in
  // all, and the address equal or differing in bit 0, in a high bit or in all. The other bits
  // are random.
  int cases;
  int errors;
  logic [63:0] expected;

  initial begin
    wrong_bit = $test$plusargs("wrong_address_bit");
    cases = 0;
    errors = 0;
    for (int valid = 0; valid < 2; valid++)
      for (int tag_case = 0; tag_case < 17; tag_case++)
        for (int address_case = 0; address_case < 4; address_case++)
          for (int confidence = 0; confidence < 8; confidence++)
            for (int limit = 0; limit < 8; limit++) begin
              entry = {$urandom, $urandom};
              entry[63] = valid[0];
              entry[2:0] = confidence[2:0];
              tag = entry[62:48];
              if (tag_case == 16)
                tag = ~tag;
              else if (tag_case > 0)
                tag[tag_case - 1] = ~tag[tag_case - 1];
              address = entry[47:3];
              case (address_case)
                1: address[0] = ~address[0];
                2: address[44] = ~address[44];
                3: address = ~address;
                default: ;
              endcase
              threshold = limit[2:0];
              #1;
              expected = settled(entry, tag, address, threshold);
              cases++;
              if (result !== expected) begin
                errors++;
                if (errors <= 5)
                  $display("MISMATCH valid %0d tag case %0d address case %0d confidence %0d T %0d: %h, expected %h",
                           valid, tag_case, address_case, confidence, limit, result, expected);
              end
            end
    $display("patch cases: %0d passed, %0d failed", cases - errors, errors);
    if (errors != 0)
      $error("the patched rule differs from the settled rule");
    $finish;
  end

endmodule
