// Testbench reference model

package gdr_tb_pkg;

  import gdr_pkg::*;

  typedef enum int {
    ADMIT_YES,
    ADMIT_NO,
    ADMIT_MAYBE
  } admission_t;

  function automatic logic [CHI2_WIDTH-1:0] chi_square(logic [WORD_WIDTH-1:0] word);
    return word[CHI2_LSB +: CHI2_WIDTH];
  endfunction

  function automatic int matching_layers(logic [WORD_WIDTH-1:0] a, logic [WORD_WIDTH-1:0] b);
    int count = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      logic [STUB_WIDTH-1:0] stub_a;
      logic [STUB_WIDTH-1:0] stub_b;
      stub_a = a[layer*STUB_WIDTH +: STUB_WIDTH];
      stub_b = b[layer*STUB_WIDTH +: STUB_WIDTH];
      if (stub_a != 0 && stub_a == stub_b) count++;
    end
    return count;
  endfunction

  // One event of one sector as the scoreboard sees it
  class gdr_event;
    int sector;
    int number;
    longint first_edge;
    admission_t admission;
    logic [WORD_WIDTH-1:0] words[$];
    int offered;
    int truncated;
    bit [2:0] candidates;
    logic [WORD_WIDTH-1:0] kept2[$];
    logic [WORD_WIDTH-1:0] kept3[$];
    logic [WORD_WIDTH-1:0] kept4[$];
    int lost[3];
    int seen;
    bit closed;

    function new(int sector, int number, longint first_edge);
      this.sector = sector;
      this.number = number;
      this.first_edge = first_edge;
      admission = ADMIT_YES;
      offered = 0;
      truncated = 0;
      candidates = 3'b000;
      seen = 0;
      closed = 0;
    endfunction

    function void add_threshold(int threshold);
      if (threshold >= THRESHOLD_MIN && threshold <= THRESHOLD_MAX)
        candidates[threshold - THRESHOLD_MIN] = 1'b1;
    endfunction

    // Run the chain once per threshold, stage by stage as the interface describes it
    function void close(int depth);
      for (int index = 0; index < 3; index++) begin
        logic [WORD_WIDTH-1:0] stage[$];
        int threshold;
        threshold = index + THRESHOLD_MIN;
        lost[index] = 0;
        foreach (words[track]) begin
          bit placed;
          placed = 0;
          for (int position = 0; position < depth && !placed; position++) begin
            if (position >= stage.size()) begin
              stage.push_back(words[track]);
              placed = 1;
            end else if (matching_layers(stage[position], words[track]) >= threshold) begin
              if (chi_square(words[track]) < chi_square(stage[position]))
                stage[position] = words[track];
              placed = 1;
            end
          end
          if (!placed) lost[index]++;
        end
        case (index)
          0: kept2 = stage;
          1: kept3 = stage;
          default: kept4 = stage;
        endcase
      end
      closed = 1;
    endfunction

    function int kept_size(int index);
      case (index)
        0: return kept2.size();
        1: return kept3.size();
        default: return kept4.size();
      endcase
    endfunction

    function logic [WORD_WIDTH-1:0] kept_word(int index, int position);
      case (index)
        0: return kept2[position];
        1: return kept3[position];
        default: return kept4[position];
      endcase
    endfunction

    function int first_candidate();
      for (int index = 0; index < 3; index++)
        if (candidates[index]) return index;
      return 1;
    endfunction

    // Smallest and largest chain loss over the thresholds still possible
    function void lost_range(output int low, output int high);
      low = 1 << 30;
      high = 0;
      for (int index = 0; index < 3; index++) begin
        if (candidates[index]) begin
          if (lost[index] < low) low = lost[index];
          if (lost[index] > high) high = lost[index];
        end
      end
      if (high < low) low = high;
    endfunction
  endclass

  // Track words for the stimulus
  class gdr_tracks;

    static function logic [63:0] make_word(logic [29:0] stubs, int chi);
      logic [63:0] word;
      word[29:0] = stubs;
      word[33:30] = 4'(chi);
      word[63:34] = 30'($urandom);
      return word;
    endfunction

    static function logic [29:0] random_stubs(int zero_percent);
      logic [29:0] stubs;
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (int'($urandom_range(0, 99)) < zero_percent) stubs[layer*5 +: 5] = 5'd0;
        else stubs[layer*5 +: 5] = 5'($urandom_range(1, 31));
      end
      return stubs;
    endfunction

    // A copy of base that shares exactly keep of its nonzero layers
    static function logic [29:0] variant_stubs(logic [29:0] base, int keep);
      logic [29:0] stubs;
      int order[LAYERS];
      for (int layer = 0; layer < LAYERS; layer++) order[layer] = layer;
      for (int layer = LAYERS - 1; layer > 0; layer--) begin
        int other;
        int swap;
        other = $urandom_range(0, layer);
        swap = order[layer];
        order[layer] = order[other];
        order[other] = swap;
      end
      for (int position = 0; position < LAYERS; position++) begin
        int layer;
        logic [4:0] stub;
        layer = order[position];
        if (position < keep) begin
          stub = base[layer*5 +: 5];
        end else begin
          stub = ($urandom_range(0, 5) == 0) ? 5'd0 : 5'($urandom_range(1, 31));
          while (stub != 0 && stub == base[layer*5 +: 5]) stub = 5'($urandom_range(1, 31));
        end
        stubs[layer*5 +: 5] = stub;
      end
      return stubs;
    endfunction

    static function int most_matches(logic [29:0] stubs, logic [63:0] others[$]);
      int best = 0;
      foreach (others[index]) begin
        int count;
        count = matching_layers({34'd0, stubs}, others[index]);
        if (count > best) best = count;
      end
      return best;
    endfunction

    // Bases that share at most one layer with each other
    static function void distinct_tracks(int count, int chi, output logic [63:0] tracks[$]);
      tracks = {};
      while (tracks.size() < count) begin
        logic [29:0] stubs;
        stubs = random_stubs(0);
        if (most_matches(stubs, tracks) < THRESHOLD_MIN) tracks.push_back(make_word(stubs, chi));
      end
    endfunction

    // Random event with duplicates at every threshold and chi-square ties
    static function void random_event(int length, int base_count, output logic [63:0] words[$]);
      logic [63:0] bases[$];
      words = {};
      distinct_tracks(base_count, 0, bases);
      for (int index = 0; index < base_count; index++) bases[index][33:30] = 4'($urandom_range(0, 3));
      for (int index = 0; index < length; index++) begin
        if (index < base_count && $urandom_range(0, 2) != 0) begin
          words.push_back(bases[index]);
        end else begin
          int pick;
          pick = $urandom_range(0, base_count - 1);
          words.push_back(make_word(variant_stubs(bases[pick][29:0], $urandom_range(1, 6)), $urandom_range(0, 3)));
        end
      end
    endfunction

    // Event that keeps exactly kept tracks at thresholds 2 to 4
    static function void kept_event(int length, int kept, output logic [63:0] words[$]);
      logic [63:0] bases[$];
      words = {};
      distinct_tracks(kept, 0, bases);
      foreach (bases[index]) words.push_back(bases[index]);
      while (words.size() < length) begin
        int pick;
        logic [29:0] stubs;
        pick = $urandom_range(0, kept - 1);
        stubs = variant_stubs(bases[pick][29:0], $urandom_range(4, 6));
        if (most_matches(stubs, bases) >= 4) begin
          int others;
          others = 0;
          foreach (bases[index])
            if (index != pick && matching_layers({34'd0, stubs}, bases[index]) >= THRESHOLD_MIN) others++;
          if (others == 0) words.push_back(make_word(stubs, $urandom_range(1, 15)));
        end
      end
    endfunction

    // Event of kept distinct tracks at poor chi-square, then better duplicates of each in random order,
    // the last of them a duplicate of the deepest track
    static function void replace_event(int kept, output logic [63:0] words[$]);
      logic [63:0] bases[$];
      int order[$];
      words = {};
      distinct_tracks(kept, 0, bases);
      foreach (bases[index]) begin
        bases[index][33:30] = 4'($urandom_range(10, 15));
        words.push_back(bases[index]);
      end
      for (int index = 0; index < kept - 1; index++) order.push_back(index);
      order.shuffle();
      order.push_back(kept - 1);
      foreach (order[position]) begin
        logic [29:0] stubs;
        int pick;
        bit clean;
        pick = order[position];
        do begin
          stubs = variant_stubs(bases[pick][29:0], $urandom_range(4, 6));
          clean = 1;
          foreach (bases[index])
            if (index != pick && matching_layers({34'd0, stubs}, bases[index]) >= THRESHOLD_MIN) clean = 0;
        end while (!clean);
        words.push_back(make_word(stubs, $urandom_range(0, int'(bases[pick][33:30]) - 1)));
      end
    endfunction

    // Event of kept distinct tracks at poor chi-square, then for every other stage, from first on, a
    // better track made of layers 0 to 2 of its kept track and layers 3 to 5 of the next one. At
    // threshold 3 each replaces its own stage's track, and while draining it passes the next stage as
    // a duplicate of the track kept there.
    static function void bridge_event(int kept, int first, output logic [63:0] words[$]);
      logic [63:0] bases[$];
      words = {};
      distinct_tracks(kept, 0, bases);
      foreach (bases[index]) begin
        bases[index][33:30] = 4'($urandom_range(10, 15));
        words.push_back(bases[index]);
      end
      for (int index = first; index < kept - 1; index += 2)
        words.push_back(make_word({bases[index + 1][29:15], bases[index][14:0]}, $urandom_range(0, 5)));
    endfunction

    // Event of kept tracks whose stub IDs each have one bit set, then two copies of every track at an
    // equal or poorer chi-square, one with layers 0 to 2 and one with layers 3 to 5, in random order.
    // The bit numbers are the values of a quadratic over GF(5) at layers 0 to 4, and its leading
    // coefficient on layer 5, so two kept tracks share at most two layers. At threshold 3 each copy is
    // then a duplicate of its own track only, by exactly three layers. Shifts 0 to 4 give every bit of
    // every layer at every stage.
    static function void single_bit_event(int kept, int shift, output logic [63:0] words[$]);
      logic [63:0] copies[$];
      words = {};
      copies = {};
      for (int index = 0; index < kept; index++) begin
        logic [29:0] stubs;
        logic [63:0] track;
        int chi;
        int constant;
        int linear;
        int square;
        constant = index % 5;
        linear = (index / 5) % 5;
        square = index / 25;
        for (int layer = 0; layer < LAYERS - 1; layer++)
          stubs[layer*5 +: 5] = 5'(1 << ((constant + linear * layer + square * layer * layer + shift) % 5));
        stubs[(LAYERS - 1)*5 +: 5] = 5'(1 << ((square + shift) % 5));
        chi = $urandom_range(0, 7);
        track = make_word(stubs, chi);
        words.push_back(track);
        copies.push_back(make_word({15'd0, track[14:0]}, $urandom_range(chi, 15)));
        copies.push_back(make_word({track[29:15], 15'd0}, $urandom_range(chi, 15)));
      end
      copies.shuffle();
      foreach (copies[index]) words.push_back(copies[index]);
    endfunction

    // Shuffle all but the first track
    static function void shuffle_tail(ref logic [63:0] words[$]);
      for (int index = words.size() - 1; index > 1; index--) begin
        int other;
        logic [63:0] swap;
        other = $urandom_range(1, index);
        swap = words[index];
        words[index] = words[other];
        words[other] = swap;
      end
    endfunction

  endclass

endpackage
