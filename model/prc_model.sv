// ============================================================================
// prc_model.sv                  Reference model of the page recompressor
// ============================================================================

package prc_model_pkg;

  // Functions with loops are kept out of line: Verilator inlines every call
  // site otherwise, and the bench then takes minutes to build.

  typedef bit [511:0] line_t;
  typedef bit [63:0]  word_t;
  typedef bit [255:0] beat_t;
  typedef line_t      page_t [64];
  typedef bit [7:0]   slot_t [64];

  localparam int LINES         = 64;
  localparam int TRAILER_BEATS = 6;

  // --------------------------------------------------------------------------
  // Scheme tables
  // --------------------------------------------------------------------------

  // Lane priority: slot size first, then scheme code.
  localparam int PRIORITY [8] = '{1, 2, 3, 5, 4, 6, 7, 0};

  function automatic int size_code(int scheme);
    case (scheme)
      0:       return 7;
      1:       return 0;
      2:       return 1;
      3:       return 2;
      4:       return 4;
      5:       return 2;
      6:       return 4;
      7:       return 4;
      default: return -1;
    endcase
  endfunction

  function automatic int slot_bytes(int scheme);
    return 8 * (size_code(scheme) + 1);
  endfunction

  function automatic int segment_size(int scheme);
    case (scheme)
      2, 3, 4: return 8;
      5, 6:    return 4;
      7:       return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int delta_size(int scheme);
    case (scheme)
      2, 5, 7: return 1;
      3, 6:    return 2;
      4:       return 4;
      default: return 0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Byte access
  // --------------------------------------------------------------------------

  function automatic bit [7:0] line_byte(line_t line, int index);
    return line[8*index +: 8];
  endfunction

  function automatic bit [7:0] word_byte(word_t word, int index);
    return word[8*index +: 8];
  endfunction

  function automatic word_t first_segment(line_t line);
    return line[63:0];
  endfunction

  // --------------------------------------------------------------------------
  // Candidate hash
  // --------------------------------------------------------------------------

  function automatic bit [6:0] bucket_of(word_t segment);
    /*verilator no_inline_task*/
    bit [6:0] bucket;
    bucket = '0;
    for (int k = 0; k <= 8; k++) bucket ^= segment[7*k +: 7];
    bucket[0] ^= segment[63];
    return bucket;
  endfunction

  // Dedup in arrival order; returns the candidate count C.
  function automatic int find_candidates(const ref page_t ingress, ref word_t candidates [64]);
    /*verilator no_inline_task*/
    bit [127:0] occupied;
    int         count;
    occupied = '0;
    count    = 0;
    for (int c = 0; c < LINES; c++) candidates[c] = '0;
    for (int l = 0; l < LINES; l++) begin
      word_t    segment;
      bit [6:0] bucket;
      segment = first_segment(ingress[l]);
      bucket  = bucket_of(segment);
      if (!occupied[bucket]) begin
        occupied[bucket]  = 1'b1;
        candidates[count] = segment;
        count++;
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Match-or-zero test
  // --------------------------------------------------------------------------

  function automatic bit is_zero_line(line_t line);
    return line == '0;
  endfunction

  // Bit i of the result is match[i] of the scheme; passes is cleared when a
  // segment neither matches nor has zero high bytes.
  function automatic bit [31:0] segment_match_bits(line_t line, word_t base, int scheme, output bit passes);
    /*verilator no_inline_task*/
    int        d;
    bit [31:0] match_bits;
    d          = delta_size(scheme);
    match_bits = '0;
    passes     = 1'b1;
    case (segment_size(scheme))
      8: begin
        bit [63:0] high;
        high = {64{1'b1}} << (8 * d);
        for (int i = 0; i < 8; i++) begin
          bit [63:0] segment;
          segment       = line[64*i +: 64];
          match_bits[i] = ((segment ^ base) & high) == '0;
          if (!match_bits[i] && (segment & high) != '0) passes = 1'b0;
        end
      end
      4: begin
        bit [31:0] high;
        high = {32{1'b1}} << (8 * d);
        for (int i = 0; i < 16; i++) begin
          bit [31:0] segment;
          segment       = line[32*i +: 32];
          match_bits[i] = ((segment ^ base[31:0]) & high) == '0;
          if (!match_bits[i] && (segment & high) != '0) passes = 1'b0;
        end
      end
      default: begin
        for (int i = 0; i < 32; i++) begin
          bit [15:0] segment;
          segment       = line[16*i +: 16];
          match_bits[i] = segment[15:8] == base[15:8];
          if (!match_bits[i] && segment[15:8] != '0) passes = 1'b0;
        end
      end
    endcase
    return match_bits;
  endfunction

  function automatic bit scheme_passes(line_t line, word_t base, int scheme);
    /*verilator no_inline_task*/
    bit        passes;
    bit [31:0] unused;
    case (scheme)
      0:       return 1'b1;
      1:       return is_zero_line(line);
      default: begin
        unused = segment_match_bits(line, base, scheme, passes);
        return passes;
      end
    endcase
  endfunction

  // First enabled passing scheme in lane priority order.
  function automatic int lane_result(line_t line, word_t base, bit [7:0] enable);
    /*verilator no_inline_task*/
    bit [7:0] enabled;
    enabled = enable | 8'h01;
    foreach (PRIORITY[p]) begin
      int scheme;
      scheme = PRIORITY[p];
      if (enabled[scheme] && scheme_passes(line, base, scheme)) return scheme;
    end
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Greedy selection
  // --------------------------------------------------------------------------

  function automatic int select_bases(const ref page_t content, const ref word_t candidates [64], input int count,
                                      input bit [7:0] enable, ref int picks [4]);
    /*verilator no_inline_task*/
    int code [64][64];
    int best [64];
    int total [64];
    bit taken [64];
    int rounds;

    for (int l = 0; l < LINES; l++)
      for (int c = 0; c < LINES; c++)
        code[l][c] = (c < count) ? size_code(lane_result(content[l], candidates[c], enable)) : 7;

    rounds = (count < 4) ? count : 4;
    for (int l = 0; l < LINES; l++) best[l] = 7;
    for (int c = 0; c < LINES; c++) taken[c] = 1'b0;
    for (int r = 0; r < 4; r++) picks[r] = 0;

    for (int r = 0; r < rounds; r++) begin
      int winner;
      for (int c = 0; c < LINES; c++) total[c] = 0;
      for (int l = 0; l < LINES; l++) begin
        if (r > 0 && code[l][picks[r-1]] < best[l]) best[l] = code[l][picks[r-1]];
        for (int c = 0; c < count; c++)
          total[c] += ((code[l][c] < best[l]) ? code[l][c] : best[l]) + 1;
      end
      winner = -1;
      for (int c = 0; c < count; c++)
        if (!taken[c] && (winner < 0 || total[c] < total[winner])) winner = c;
      picks[r]      = winner;
      taken[winner] = 1'b1;
    end
    return rounds;
  endfunction

  // --------------------------------------------------------------------------
  // Line encoding
  // --------------------------------------------------------------------------

  // Smallest size code over the bases, ties to the lowest base index.
  function automatic void choose_encoding(line_t line, const ref word_t bases [4], input int base_count,
                                          input bit [7:0] enable, output int base_index, output int scheme);
    /*verilator no_inline_task*/
    int best_size;
    base_index = 0;
    scheme     = 0;
    best_size  = 7;
    for (int r = 0; r < base_count; r++) begin
      int result;
      result = lane_result(line, bases[r], enable);
      if (size_code(result) < best_size) begin
        best_size  = size_code(result);
        base_index = r;
        scheme     = result;
      end
    end
  endfunction

  function automatic void build_slot(line_t line, word_t base, int scheme, ref slot_t slot);
    /*verilator no_inline_task*/
    int        s;
    int        d;
    int        mask_bytes;
    bit        passes;
    bit [31:0] match_bits;
    for (int j = 0; j < 64; j++) slot[j] = 8'h00;
    case (scheme)
      0: for (int j = 0; j < 64; j++) slot[j] = line_byte(line, j);
      1: ;
      default: begin
        s          = segment_size(scheme);
        d          = delta_size(scheme);
        mask_bytes = 64 / s / 8;
        match_bits = segment_match_bits(line, base, scheme, passes);
        for (int i = 0; i < 64 / s; i++) begin
          slot[i/8][i%8] = match_bits[i];
          for (int b = 0; b < d; b++) slot[mask_bytes + d*i + b] = line_byte(line, s*i + b);
        end
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Egress page assembly
  // --------------------------------------------------------------------------

  function automatic bit [20:0] slot_map_entry(int base_index, int scheme, int offset);
    bit [20:0] entry;
    entry        = '0;
    entry[1:0]   = base_index[1:0];
    entry[4:2]   = scheme[2:0];
    entry[7:5]   = size_code(scheme);
    entry[20:8]  = offset[12:0];
    return entry;
  endfunction

  // Packs an encoded page into header, data and trailer beats.
  function automatic void assemble_page(const ref page_t content, const ref word_t bases [4], input int base_count,
                                        input bit [7:0] enable, input bit [15:0] tag, input int restarts,
                                        input bit [63:0] forced_raw, ref beat_t beats [$]);
    /*verilator no_inline_task*/
    bit [7:0]  area [4096];
    bit [20:0] entries [64];
    int        length;
    int        raw_lines;
    int        data_beats;
    beat_t     header;
    beat_t     trailer [6];

    beats.delete();
    header = '0;
    for (int r = 0; r < base_count; r++) header[64*r +: 64] = bases[r];
    beats.push_back(header);

    length    = 0;
    raw_lines = 0;
    for (int j = 0; j < 4096; j++) area[j] = 8'h00;
    for (int l = 0; l < LINES; l++) begin
      int    base_index;
      int    scheme;
      slot_t slot;
      if (forced_raw[l]) begin
        base_index = 0;
        scheme     = 0;
      end else begin
        choose_encoding(content[l], bases, base_count, enable, base_index, scheme);
      end
      build_slot(content[l], bases[base_index], scheme, slot);
      entries[l] = slot_map_entry(base_index, scheme, length);
      for (int j = 0; j < slot_bytes(scheme); j++) area[length + j] = slot[j];
      length += slot_bytes(scheme);
      if (scheme == 0) raw_lines++;
    end

    data_beats = (length + 31) / 32;
    for (int k = 0; k < data_beats; k++) begin
      beat_t beat;
      for (int b = 0; b < 32; b++) beat[8*b +: 8] = area[32*k + b];
      beats.push_back(beat);
    end

    for (int t = 0; t < TRAILER_BEATS; t++) begin
      trailer[t] = '0;
      for (int j = 0; j < 12; j++)
        if (12*t + j < LINES) trailer[t][21*j +: 21] = entries[12*t + j];
    end
    trailer[5][111:96]  = length[15:0];
    trailer[5][127:112] = restarts[15:0];
    trailer[5][143:128] = raw_lines[15:0];
    trailer[5][159:144] = tag;
    for (int t = 0; t < TRAILER_BEATS; t++) beats.push_back(trailer[t]);
  endfunction

  // Candidates come from the ingress data, costs and slots from the content.
  function automatic void compress_page(const ref page_t ingress, const ref page_t content, input bit [7:0] enable,
                                        input bit [15:0] tag, input int restarts, input bit [63:0] forced_raw,
                                        ref beat_t beats [$]);
    /*verilator no_inline_task*/
    word_t candidates [64];
    word_t bases [4];
    int    picks [4];
    int    count;
    int    base_count;
    count      = find_candidates(ingress, candidates);
    base_count = select_bases(content, candidates, count, enable, picks);
    for (int r = 0; r < 4; r++) bases[r] = (r < base_count) ? candidates[picks[r]] : '0;
    assemble_page(content, bases, base_count, enable, tag, restarts, forced_raw, beats);
  endfunction

  // --------------------------------------------------------------------------
  // Decompression
  // --------------------------------------------------------------------------

  function automatic bit [20:0] trailer_entry(const ref beat_t beats [$], input int line);
    int first;
    first = beats.size() - TRAILER_BEATS;
    return beats[first + line / 12][21*(line % 12) +: 21];
  endfunction

  function automatic bit [7:0] area_byte(const ref beat_t beats [$], input int address);
    return beats[1 + address / 32][8*(address % 32) +: 8];
  endfunction

  // Rebuilds the 64 lines from an egress page; returns an empty string when
  // the page is well formed, else the first fault found.
  function automatic string decompress_page(const ref beat_t beats [$], ref page_t lines);
    /*verilator no_inline_task*/
    int data_beats;
    for (int l = 0; l < LINES; l++) lines[l] = '0;
    data_beats = beats.size() - 1 - TRAILER_BEATS;
    if (data_beats < 1) return $sformatf("page of %0d beats", beats.size());
    for (int l = 0; l < LINES; l++) begin
      bit [20:0] entry;
      int        base_index;
      int        scheme;
      int        offset;
      word_t     base;
      line_t     line;
      entry      = trailer_entry(beats, l);
      base_index = entry[1:0];
      scheme     = entry[4:2];
      offset     = entry[20:8];
      base       = beats[0][64*base_index +: 64];
      line       = '0;
      if (entry[7:5] != size_code(scheme))
        return $sformatf("line %0d: size code %0d with scheme %0d", l, entry[7:5], scheme);
      if (offset % 8 != 0 || offset + slot_bytes(scheme) > 32 * data_beats)
        return $sformatf("line %0d: slot at %0d outside %0d data beats", l, offset, data_beats);
      case (scheme)
        0: for (int j = 0; j < 64; j++) line[8*j +: 8] = area_byte(beats, offset + j);
        1: ;
        default: begin
          int s;
          int d;
          int mask_bytes;
          s          = segment_size(scheme);
          d          = delta_size(scheme);
          mask_bytes = 64 / s / 8;
          for (int i = 0; i < 64 / s; i++) begin
            bit [7:0] mask;
            mask = area_byte(beats, offset + i / 8);
            for (int b = 0; b < s; b++) begin
              bit [7:0] value;
              if (b < d)          value = area_byte(beats, offset + mask_bytes + d*i + b);
              else if (mask[i%8]) value = word_byte(base, b);
              else                value = 8'h00;
              line[8*(s*i + b) +: 8] = value;
            end
          end
        end
      endcase
      lines[l] = line;
    end
    return "";
  endfunction

  // --------------------------------------------------------------------------
  // Trailer consistency
  // --------------------------------------------------------------------------

  // Field and layout checks that hold for every egress page, with or without
  // host writes.
  function automatic string check_layout(const ref beat_t beats [$], input bit [15:0] tag);
    /*verilator no_inline_task*/
    int    data_beats;
    int    offset;
    int    raw_lines;
    beat_t last;
    data_beats = beats.size() - 1 - TRAILER_BEATS;
    if (data_beats < 16 || data_beats > 128) return $sformatf("%0d data beats", data_beats);
    last = beats[beats.size() - 1];
    offset    = 0;
    raw_lines = 0;
    for (int l = 0; l < LINES; l++) begin
      bit [20:0] entry;
      entry = trailer_entry(beats, l);
      if (entry[20:8] != offset) return $sformatf("line %0d: offset %0d, slots before it sum to %0d", l, entry[20:8], offset);
      if (entry[7:5] != size_code(entry[4:2])) return $sformatf("line %0d: size code %0d with scheme %0d", l, entry[7:5], entry[4:2]);
      if (entry[4:2] <= 1 && entry[1:0] != 0) return $sformatf("line %0d: scheme %0d with base index %0d", l, entry[4:2], entry[1:0]);
      offset += 8 * (entry[7:5] + 1);
      if (entry[4:2] == 0) raw_lines++;
    end
    if (last[111:96] != offset) return $sformatf("data length %0d, slots sum to %0d", last[111:96], offset);
    if ((offset + 31) / 32 != data_beats) return $sformatf("data length %0d with %0d data beats", offset, data_beats);
    if (last[143:128] != raw_lines) return $sformatf("raw count %0d, slot map has %0d", last[143:128], raw_lines);
    if (last[159:144] != tag) return $sformatf("tag %04h, expected %04h", last[159:144], tag);
    if (last[127:112] > 2) return $sformatf("restart count %0d", last[127:112]);
    if (last[95:84] != '0 || last[255:160] != '0) return "reserved bits of trailer beat 5 set";
    for (int t = 0; t < 5; t++)
      if (beats[beats.size() - TRAILER_BEATS + t][255:252] != '0) return $sformatf("trailer beat %0d bits 255:252 set", t);
    for (int a = offset; a < 32 * data_beats; a++)
      if (area_byte(beats, a) != 8'h00) return $sformatf("pad byte %0d not zero", a);
    return "";
  endfunction

  // Checks the encoding of a page whose picks are not predicted: every line
  // takes the smallest slot over the header's bases, or raw if forced, and
  // every slot is exactly the one the model builds.
  function automatic string check_encoding(const ref beat_t beats [$], const ref page_t content,
                                           const ref page_t ingress, input bit [7:0] enable, input bit allow_forced,
                                           output int forced_lines);
    /*verilator no_inline_task*/
    word_t candidates [64];
    word_t bases [4];
    int    count;
    int    base_count;
    bit    used [64];
    forced_lines = 0;
    count        = find_candidates(ingress, candidates);
    base_count   = (count < 4) ? count : 4;
    for (int c = 0; c < LINES; c++) used[c] = 1'b0;
    for (int r = 0; r < 4; r++) begin
      bases[r] = beats[0][64*r +: 64];
      if (r >= base_count) begin
        if (bases[r] != '0) return $sformatf("header base %0d set with %0d candidates", r, count);
      end else begin
        int found;
        found = -1;
        for (int c = 0; c < count; c++) if (!used[c] && candidates[c] == bases[r]) found = c;
        if (found < 0) return $sformatf("header base %0d %016h is not a free candidate", r, bases[r]);
        used[found] = 1'b1;
      end
    end
    for (int l = 0; l < LINES; l++) begin
      bit [20:0] entry;
      int        base_index;
      int        scheme;
      slot_t     slot;
      entry = trailer_entry(beats, l);
      choose_encoding(content[l], bases, base_count, enable, base_index, scheme);
      if (allow_forced && entry[4:2] == 0 && entry[1:0] == 0) begin
        if (scheme != 0) forced_lines++;
        continue;
      end
      if (entry[1:0] != base_index || entry[4:2] != scheme)
        return $sformatf("line %0d: base %0d scheme %0d, expected base %0d scheme %0d", l, entry[1:0], entry[4:2], base_index, scheme);
      build_slot(content[l], bases[base_index], scheme, slot);
      for (int j = 0; j < slot_bytes(scheme); j++)
        if (area_byte(beats, entry[20:8] + j) != slot[j]) return $sformatf("line %0d: slot byte %0d", l, j);
    end
    return "";
  endfunction

endpackage
