// ============================================================================
// prc_tb_pkg.sv                 Page generators and model self-test
// ============================================================================

package prc_tb_pkg;

  import prc_model_pkg::*;

  // --------------------------------------------------------------------------
  // Random functions
  // --------------------------------------------------------------------------

  function automatic word_t random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic line_t random_line();
    /*verilator no_inline_task*/
    line_t line;
    for (int k = 0; k < 16; k++) line[32*k +: 32] = $urandom();
    return line;
  endfunction

  // A first segment that falls in the given bucket, random otherwise.
  function automatic word_t word_in_bucket(int bucket);
    /*verilator no_inline_task*/
    word_t    word;
    bit [6:0] fold;
    word        = random_word();
    word[6:0]   = '0;
    fold        = bucket_of(word);
    word[6:0]   = fold ^ bucket[6:0];
    return word;
  endfunction

  function automatic line_t with_first_segment(line_t line, word_t segment);
    line[63:0] = segment;
    return line;
  endfunction

  // --------------------------------------------------------------------------
  // Lines that pass one scheme against a base
  // --------------------------------------------------------------------------

  // Low D bytes of every segment are random, high bytes copy the base or are
  // zero. The first segment copies the base so the line can be its own
  // candidate.
  function automatic line_t scheme_line(word_t base, int scheme);
    /*verilator no_inline_task*/
    line_t line;
    int    s;
    int    d;
    case (scheme)
      0: return random_line();
      1: return '0;
      default: ;
    endcase
    s = segment_size(scheme);
    d = delta_size(scheme);
    line = '0;
    for (int i = 0; i < 64 / s; i++) begin
      bit use_base;
      use_base = ($urandom_range(3) != 0);
      for (int b = 0; b < s; b++) begin
        bit [7:0] value;
        if (b < d)         value = $urandom();
        else if (use_base) value = base[8*b +: 8];
        else               value = 8'h00;
        line[8*(s*i + b) +: 8] = value;
      end
    end
    return line;
  endfunction

  // --------------------------------------------------------------------------
  // Pages
  // --------------------------------------------------------------------------

  function automatic void zero_page(ref page_t page);
    /*verilator no_inline_task*/
    for (int l = 0; l < LINES; l++) page[l] = '0;
  endfunction

  function automatic void random_page(ref page_t page);
    /*verilator no_inline_task*/
    for (int l = 0; l < LINES; l++) page[l] = random_line();
  endfunction

  // Exactly count candidates: first segments from count distinct buckets,
  // line bodies compressible against their own first segment or random.
  function automatic void counted_page(int count, ref page_t page);
    /*verilator no_inline_task*/
    word_t segments [64];
    for (int c = 0; c < count; c++) segments[c] = word_in_bucket((c * 37 + 5) % 128);
    for (int l = 0; l < LINES; l++) begin
      int    c;
      word_t base;
      c    = (l < count) ? l : $urandom_range(count - 1);
      base = segments[c];
      page[l] = with_first_segment(scheme_line(base, 2 + $urandom_range(5)), base);
    end
  endfunction

  // Lines repeat a few patterns, so most first segments are duplicates.
  function automatic void duplicate_page(ref page_t page);
    /*verilator no_inline_task*/
    line_t patterns [6];
    for (int p = 0; p < 6; p++) patterns[p] = random_line();
    for (int l = 0; l < LINES; l++) page[l] = patterns[$urandom_range(5)];
  endfunction

  // Distinct first segments crowded into four buckets.
  function automatic void collision_page(ref page_t page);
    /*verilator no_inline_task*/
    int buckets [4];
    for (int b = 0; b < 4; b++) buckets[b] = $urandom_range(127);
    for (int l = 0; l < LINES; l++) begin
      word_t segment;
      segment = word_in_bucket(buckets[l % 4]);
      page[l] = with_first_segment(scheme_line(segment, 2 + $urandom_range(5)), segment);
    end
  endfunction

  // Every scheme against a few shared bases.
  function automatic void scheme_page(ref page_t page);
    /*verilator no_inline_task*/
    word_t bases [3];
    for (int b = 0; b < 3; b++) bases[b] = random_word();
    for (int l = 0; l < LINES; l++) begin
      word_t base;
      int    scheme;
      base   = bases[l % 3];
      scheme = l % 8;
      page[l] = scheme_line(base, scheme);
      if (scheme >= 2) page[l] = with_first_segment(page[l], base);
    end
  endfunction

  // Data of the kinds a memory page holds: pointers, small integers, text,
  // zero runs, floating point and noise, mixed by line.
  function automatic line_t realistic_line(int kind, word_t pointer_base);
    /*verilator no_inline_task*/
    line_t line;
    line = '0;
    case (kind)
      0: line = '0;
      1: for (int i = 0; i < 8; i++) line[64*i +: 64] = pointer_base + 64'($urandom_range(65535) * 16);
      2: for (int i = 0; i < 16; i++) line[32*i +: 32] = 32'($urandom_range(200));
      3: for (int i = 0; i < 16; i++) line[32*i +: 32] = 32'($urandom_range(60000)) - 32'd30000;
      4: for (int i = 0; i < 64; i++) line[8*i +: 8] = 8'($urandom_range(32, 126));
      5: for (int i = 0; i < 8; i++) line[64*i +: 64] = {12'h3ff, 4'h0, 16'($urandom()), 32'($urandom())};
      6: for (int i = 0; i < 32; i++) line[16*i +: 16] = 16'($urandom_range(255));
      default: line = random_line();
    endcase
    return line;
  endfunction

  function automatic void realistic_page(int style, ref page_t page);
    /*verilator no_inline_task*/
    word_t pointer_base;
    pointer_base = {16'h0000, 16'h7f00 | 16'($urandom_range(255)), 16'($urandom()), 16'h0000};
    for (int l = 0; l < LINES; l++) begin
      int kind;
      case (style)
        0:       kind = $urandom_range(7);
        1:       kind = (l % 4 == 0) ? 0 : 1;
        2:       kind = 2 + (l % 3);
        default: kind = (l < 48) ? 7 : $urandom_range(6);
      endcase
      page[l] = realistic_line(kind, pointer_base);
    end
  endfunction

  // 64 candidates: every line opens its own bucket.
  function automatic void full_candidate_page(ref page_t page);
    /*verilator no_inline_task*/
    for (int l = 0; l < LINES; l++) begin
      word_t segment;
      segment = word_in_bucket(l * 2 + 1);
      page[l] = with_first_segment(scheme_line(segment, 2 + (l % 6)), segment);
    end
  endfunction

  // Two groups of lines, each compressible against its own base only. The
  // group with more lines is picked first; equal groups tie to candidate 0.
  function automatic void two_group_page(int first_group, word_t base_a, word_t base_b, ref page_t page);
    /*verilator no_inline_task*/
    for (int l = 0; l < LINES; l++) begin
      line_t line;
      word_t base;
      base = (l < first_group) ? base_a : base_b;
      line[63:0] = base;
      for (int i = 1; i < 8; i++) line[64*i +: 64] = {base[63:8], 8'(l + i)};
      page[l] = line;
    end
  endfunction

  // Three candidates from three adjacent buckets. Later lines repeat a head
  // segment or bring a different segment of the same bucket, so every
  // bucket sees both a duplicate and a collision.
  function automatic void bucket_page(int first_bucket, ref page_t page);
    /*verilator no_inline_task*/
    word_t heads [3];
    word_t others [3];
    for (int b = 0; b < 3; b++) begin
      heads[b]  = word_in_bucket((first_bucket + b) % 128);
      others[b] = word_in_bucket((first_bucket + b) % 128);
      if (others[b] == heads[b]) others[b] = ~heads[b];
    end
    for (int l = 0; l < LINES; l++) begin
      int    b;
      word_t segment;
      b = l % 3;
      if (l < 3 || (l / 3) % 2 == 0) segment = heads[b];
      else                           segment = others[b];
      page[l] = with_first_segment(scheme_line(heads[b], 2 + $urandom_range(5)), segment);
    end
  endfunction

  // 64 candidates with a ranked set of heavy candidates. Every line has its
  // own bucket. A heavy candidate has non-zero high bytes, and weight[h]
  // lines (its own among them) pass S8 D1 against it alone. The other first
  // segments are small values, and unowned lines hold small values only, so
  // they cost the same against every candidate. Picks follow the weights,
  // ties to the lower index.
  function automatic void ranked_page(const ref int heavy [$], const ref int weight [$], ref page_t page);
    /*verilator no_inline_task*/
    word_t segments [64];
    int    owner [64];
    int    pool [$];
    for (int l = 0; l < LINES; l++) owner[l] = -1;
    foreach (heavy[h]) owner[heavy[h]] = h;
    for (int l = 0; l < LINES; l++) if (owner[l] < 0) pool.push_back(l);
    pool.shuffle();
    foreach (heavy[h])
      for (int n = 1; n < weight[h]; n++) owner[pool.pop_front()] = h;

    for (int l = 0; l < LINES; l++) begin
      segments[l] = 64'(2 * l + 1);
      foreach (heavy[h])
        if (heavy[h] == l) begin
          segments[l] = random_word();
          for (int b = 1; b < 8; b++)
            if (segments[l][8*b +: 8] == 8'h00) segments[l][8*b +: 8] = 8'(b * 17);
          segments[l][6:0] = '0;
          segments[l][6:0] = bucket_of(segments[l]) ^ 7'(2 * l + 1);
        end
    end

    for (int l = 0; l < LINES; l++) begin
      line_t line;
      line[63:0] = segments[l];
      for (int i = 1; i < 8; i++) begin
        if (owner[l] >= 0) line[64*i +: 64] = {segments[heavy[owner[l]]][63:8], 8'($urandom())};
        else               line[64*i +: 64] = 64'($urandom_range(255, 1));
      end
      page[l] = line;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Model self-test
  // --------------------------------------------------------------------------

  function automatic int check_beats(string name, const ref beat_t seen [$], const ref beat_t expected [$]);
    /*verilator no_inline_task*/
    if (seen.size() != expected.size()) begin
      $display("BENCH FAIL: model %s: %0d beats, expected %0d", name, seen.size(), expected.size());
      return 1;
    end
    foreach (seen[k])
      if (seen[k] !== expected[k]) begin
        $display("BENCH FAIL: model %s: beat %0d\n  seen     %064h\n  expected %064h", name, k, seen[k], expected[k]);
        return 1;
      end
    return 0;
  endfunction

  function automatic int round_trip(string name, const ref page_t page, input bit [7:0] enable, input bit [63:0] forced);
    /*verilator no_inline_task*/
    beat_t beats [$];
    page_t lines;
    string fault;
    int    forced_lines;
    compress_page(page, page, enable, 16'h5a5a, forced != 0 ? 2 : 0, forced, beats);
    fault = check_layout(beats, 16'h5a5a);
    if (fault == "") fault = decompress_page(beats, lines);
    if (fault == "") fault = check_encoding(beats, page, page, enable, forced != 0, forced_lines);
    if (fault == "")
      for (int l = 0; l < LINES; l++)
        if (lines[l] != page[l] && fault == "") fault = $sformatf("line %0d differs after decompression", l);
    if (fault != "") begin
      $display("BENCH FAIL: model round trip %s: %s", name, fault);
      return 1;
    end
    return 0;
  endfunction

  function automatic int model_self_test();
    /*verilator no_inline_task*/
    int        errors;
    page_t     page;
    beat_t     beats [$];
    beat_t     expected [$];
    word_t     candidates [64];
    bit [20:0] entry;
    beat_t     beat;
    int        heavy [$];
    int        weight [$];
    int        picks [4];

    errors = 0;

    // Bucket fold
    if (bucket_of(64'h8000_0000_0000_0001) != 7'h00) errors++;
    if (bucket_of(64'h0000_0000_0000_0080) != 7'h01) errors++;
    if (bucket_of(64'hffff_ffff_ffff_ffff) != 7'h7e) errors++;
    if (bucket_of(64'h0200_0000_0000_0000) != 7'h02) errors++;
    if (errors != 0) $display("BENCH FAIL: model bucket fold");

    // Zero page: one candidate, 64 zero-line slots of 8 bytes
    zero_page(page);
    compress_page(page, page, 8'hff, 16'h0000, 0, '0, beats);
    expected.delete();
    expected.push_back('0);
    for (int k = 0; k < 16; k++) expected.push_back('0);
    for (int t = 0; t < 6; t++) begin
      beat = '0;
      for (int j = 0; j < 12; j++)
        if (12*t + j < 64) beat[21*j +: 21] = {13'(8 * (12*t + j)), 3'd0, 3'd1, 2'd0};
      expected.push_back(beat);
    end
    expected[22][111:96] = 16'd512;
    errors += check_beats("zero page", beats, expected);
    if (expected[22][83:0] != {21'h1f804, 21'h1f004, 21'h1e804, 21'h1e004}) begin
      $display("BENCH FAIL: model zero page entries of lines 60 to 63");
      errors++;
    end

    // Identical lines: S8 D1 against the only candidate, 16-byte slots
    for (int l = 0; l < LINES; l++)
      for (int k = 0; k < 8; k++) page[l][64*k +: 64] = 64'h1122_3344_5566_7700 | k;
    compress_page(page, page, 8'hff, 16'hbeef, 0, '0, beats);
    expected.delete();
    expected.push_back({192'h0, 64'h1122_3344_5566_7700});
    for (int k = 0; k < 32; k++)
      expected.push_back({2{128'h0000_0000_0000_0007_0605_0403_0201_00ff}});
    for (int t = 0; t < 6; t++) begin
      beat = '0;
      for (int j = 0; j < 12; j++)
        if (12*t + j < 64) beat[21*j +: 21] = 21'd40 + 21'd4096 * (12*t + j);
      expected.push_back(beat);
    end
    expected[38][111:96]  = 16'd1024;
    expected[38][159:144] = 16'hbeef;
    errors += check_beats("identical lines", beats, expected);

    // Same page with only raw enabled: 64 raw slots, raw count 64
    compress_page(page, page, 8'h00, 16'h0001, 0, '0, beats);
    if (beats.size() != 1 + 128 + 6 || beats[134][143:128] != 16'd64 || beats[134][111:96] != 16'd4096
        || beats[1] != page[0][255:0] || beats[2] != page[0][511:256]) begin
      $display("BENCH FAIL: model raw-only page");
      errors++;
    end

    // Two groups: equal totals pick candidate 0 first, a larger second
    // group is picked first
    two_group_page(32, 64'h0102_0304_0506_0700, 64'hf0e0_d0c0_b0a0_9000, page);
    if (find_candidates(page, candidates) != 2) begin
      $display("BENCH FAIL: model two-group page candidate count");
      errors++;
    end
    compress_page(page, page, 8'hff, 16'h0, 0, '0, beats);
    entry = beats[beats.size() - 6 + 2][21*9 +: 21];
    if (beats[0] != {128'h0, 64'hf0e0_d0c0_b0a0_9000, 64'h0102_0304_0506_0700} || entry[1:0] != 2'd1 || entry[4:2] != 3'd2) begin
      $display("BENCH FAIL: model two-group tie");
      errors++;
    end
    two_group_page(31, 64'h0102_0304_0506_0700, 64'hf0e0_d0c0_b0a0_9000, page);
    compress_page(page, page, 8'hff, 16'h0, 0, '0, beats);
    entry = beats[beats.size() - 6][0 +: 21];
    if (beats[0] != {128'h0, 64'h0102_0304_0506_0700, 64'hf0e0_d0c0_b0a0_9000} || entry[1:0] != 2'd1) begin
      $display("BENCH FAIL: model two-group order");
      errors++;
    end

    // Candidate counts
    for (int c = 1; c <= 4; c++) begin
      counted_page(c, page);
      if (find_candidates(page, candidates) != c) begin
        $display("BENCH FAIL: model counted page %0d", c);
        errors++;
      end
    end
    full_candidate_page(page);
    if (find_candidates(page, candidates) != 64) begin
      $display("BENCH FAIL: model full candidate page");
      errors++;
    end
    for (int b = 0; b < 128; b += 61) begin
      bucket_page(b, page);
      if (find_candidates(page, candidates) != 3) begin
        $display("BENCH FAIL: model bucket page %0d", b);
        errors++;
      end
    end
    heavy  = '{40, 9, 52, 17, 30};
    weight = '{9, 8, 8, 6, 5};
    ranked_page(heavy, weight, page);
    if (find_candidates(page, candidates) != 64 || select_bases(page, candidates, 64, 8'hff, picks) != 4
        || picks[0] != 40 || picks[1] != 9 || picks[2] != 52 || picks[3] != 17) begin
      $display("BENCH FAIL: model ranked page picks %p", picks);
      errors++;
    end
    collision_page(page);
    if (find_candidates(page, candidates) != 4) begin
      $display("BENCH FAIL: model collision page");
      errors++;
    end

    // Round trips
    zero_page(page);
    errors += round_trip("zero", page, 8'hff, '0);
    random_page(page);
    errors += round_trip("random", page, 8'hff, '0);
    duplicate_page(page);
    errors += round_trip("duplicate", page, 8'hff, '0);
    collision_page(page);
    errors += round_trip("collision", page, 8'hff, '0);
    full_candidate_page(page);
    errors += round_trip("full", page, 8'hff, '0);
    for (int m = 0; m < 8; m++) begin
      scheme_page(page);
      errors += round_trip($sformatf("schemes %0d", m), page, 8'($urandom()), '0);
      errors += round_trip($sformatf("schemes forced %0d", m), page, 8'hff, {$urandom(), $urandom()});
    end
    for (int s = 0; s < 4; s++) begin
      realistic_page(s, page);
      errors += round_trip($sformatf("realistic %0d", s), page, 8'hff, '0);
    end
    return errors;
  endfunction

endpackage
