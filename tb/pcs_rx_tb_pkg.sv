// Line model, software helpers and scoreboards of the pcs_rx testbench
`timescale 1ns/1ps

package pcs_rx_tb_pkg;

  localparam int LANES = 32;
  localparam int PARTITIONS = 8;
  localparam int WORD_BITS = 40;
  localparam int PAIR_ROWS = 17;
  localparam int HISTORY_PAIRS = 256;
  localparam int HISTORY_WORDS = HISTORY_PAIRS * PAIR_ROWS;
  localparam int BLOCK_HISTORY = 65536;
  localparam int MODEL_LINES = 32768;

  // Shared by the clock and lane drivers
  real lane_period_ns = 1.50588;
  real lane_phase_ns [PARTITIONS];
  real lane_offset_ppm [PARTITIONS] = '{default: 0.0};
  bit lane_clock_stopped [PARTITIONS];
  bit lane_clock_holds_data [PARTITIONS];
  bit lanes_running = 0;
  bit replay_mode = 0;
  int replay_lines = 0;
  bit [1279:0] model_serdes [MODEL_LINES];

  bit failed = 0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    $finish;
  endfunction

  // Transmit side: MAC blocks to lane words, then lane words to SerDes words
  class line_source;
    int am_rows = 16;
    int period_words = 16 * PAIR_ROWS;
    bit [39:0] words [LANES][HISTORY_WORDS];
    longint generated_pairs = 0;
    bit [57:0] scrambler [2];
    longint data_blocks [2];
    bit [65:0] mac_blocks [2][BLOCK_HISTORY];
    longint pair_first_block [HISTORY_PAIRS];

    int slot_lane [PARTITIONS][4];
    int delay_bits [LANES];
    longint boundary [PARTITIONS];
    longint served_cycle [PARTITIONS];
    real served_time [PARTITIONS];

    int marker_error_pct = 0;
    bit common_error_last [LANES];
    bit markers_stopped [LANES];
    int unique_error_byte [LANES];
    bit [7:0] unique_error_mask [LANES];
    bit [7:0] forged_code [LANES];

    // Marker periods from plan_period on: bit q of missed_plan breaks the marker of period
    // plan_period + q, and a lane with forged_plan set carries forged_plan_code, with all
    // its complements right, in period plan_period only.
    longint plan_period = -1;
    bit [31:0] missed_plan [LANES];
    bit forged_plan [LANES];
    bit [7:0] forged_plan_code [LANES];

    // Copies of the common bytes placed in a lane's data away from its markers: two at most at
    // given words, and one in the middle of every period while fake_every_shift is set
    longint fake_word [LANES][2];
    int fake_shift [LANES][2];
    int fake_every_shift [LANES];
    bit [55:0] fake_pattern = {8'hD9, 8'hB5, 8'h65, 8'h3C, 8'h26, 8'h4A, 8'h9A};

    // UP2 bit 7 the inverse of UP1 bit 7 in every marker. A marker read one bit late then
    // still has UM3 to UM5 the complement of UM0 to UM2, with UM0 = 2n or 2n + 1.
    bit opposite_pad_bit7 = 0;

    int undecodable_per_mille = 2;
    int control_share_pct = 25;

    bit [7:0] block_types [15] = '{8'h1E, 8'h2D, 8'h33, 8'h4B, 8'h55, 8'h66, 8'h78, 8'h87,
                                   8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};

    function new();
      for (int f = 0; f < 2; f++) begin
        scrambler[f] = {$urandom, $urandom};
        data_blocks[f] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        delay_bits[lane] = 0;
        common_error_last[lane] = 0;
        markers_stopped[lane] = 0;
        unique_error_byte[lane] = -1;
        missed_plan[lane] = '0;
        forged_plan[lane] = 0;
        fake_word[lane] = '{-1, -1};
        fake_every_shift[lane] = -1;
      end
      for (int g = 0; g < PARTITIONS; g++) begin
        boundary[g] = 0;
        for (int m = 0; m < 4; m++)
          slot_lane[g][m] = 4 * g + m;
      end
    endfunction

    function void shuffle_lanes();
      int order [LANES];
      for (int lane = 0; lane < LANES; lane++)
        order[lane] = lane;
      for (int lane = LANES - 1; lane > 0; lane--) begin
        int pick = $urandom_range(lane);
        int held = order[lane];
        order[lane] = order[pick];
        order[pick] = held;
      end
      for (int p = 0; p < LANES; p++)
        slot_lane[p / 4][p % 4] = order[p];
    endfunction

    // Physical lane 4g + k as the partition sees it
    function int lane_at(int g, int k);
      return slot_lane[g][(k + int'(boundary[g] % 4)) % 4];
    endfunction

    function int offset_at(int g, int k);
      longint position = delay_bits[lane_at(g, k)] - ((boundary[g] + k) >> 2);
      return int'(((position % 40) + 40) % 40);
    endfunction

    // Delay lane at (g, k) so its marker starts at bit offset of its words
    function void place_lane(int g, int k, int offset, int skew_words);
      longint shift = offset + ((boundary[g] + k) >> 2);
      delay_bits[lane_at(g, k)] = 40 * skew_words + int'(shift % 40);
    endfunction

    function bit [65:0] random_block();
      bit [65:0] block;
      block[65:34] = $urandom;
      block[33:2] = $urandom;
      if ($urandom_range(99) < control_share_pct) begin
        block[1:0] = 2'b01;
        block[9:2] = block_types[$urandom_range(14)];
      end
      else begin
        block[1:0] = 2'b10;
      end
      return block;
    endfunction

    function bit [65:0] error_block();
      bit [65:0] block;
      block[1:0] = 2'b01;
      block[9:2] = 8'h1E;
      for (int field = 0; field < 8; field++)
        block[10 + 7 * field +: 7] = 7'h1E;
      return block;
    endfunction

    // 256b/257b transcoding and scrambling of one flow block
    function bit [256:0] next_data_block(int flow);
      bit [65:0] block [4];
      bit [256:0] plain;
      bit [256:0] line;
      bit all_data;
      bit undecodable;
      int first_control;
      int position;
      longint index;

      all_data = 1;
      first_control = -1;
      for (int j = 0; j < 4; j++) begin
        block[j] = random_block();
        if (block[j][0]) begin
          all_data = 0;
          if (first_control < 0)
            first_control = j;
        end
      end
      undecodable = !all_data && ($urandom_range(999) < undecodable_per_mille);

      plain = '0;
      if (all_data) begin
        plain[0] = 1'b1;
        for (int j = 0; j < 4; j++)
          plain[64 * j + 1 +: 64] = block[j][65:2];
      end
      else begin
        for (int j = 0; j < 4; j++)
          plain[j + 1] = block[j][1];
        position = 5;
        for (int j = 0; j < 4; j++) begin
          if (j == first_control) begin
            plain[position +: 60] = block[j][65:6];
            if (undecodable)
              plain[position +: 4] = 4'h0;
            position += 60;
          end
          else begin
            plain[position +: 64] = block[j][65:2];
            position += 64;
          end
        end
      end

      for (int i = 0; i < 257; i++) begin
        bit out_bit = plain[i] ^ scrambler[flow][38] ^ scrambler[flow][57];
        line[i] = out_bit;
        scrambler[flow] = {scrambler[flow][56:0], out_bit};
      end

      index = data_blocks[flow];
      for (int j = 0; j < 4; j++)
        mac_blocks[flow][int'((4 * index + j) % BLOCK_HISTORY)] = undecodable ? error_block() : block[j];
      data_blocks[flow]++;
      return line;
    endfunction

    function bit [119:0] make_marker(int lane, longint period);
      bit [7:0] bytes [15];
      bit [119:0] marker;
      longint planned = (plan_period >= 0) ? period - plan_period : -1;
      bytes[0] = 8'h9A;
      bytes[1] = 8'h4A;
      bytes[2] = 8'h26;
      bytes[3] = 8'($urandom);
      bytes[4] = 8'h65;
      bytes[5] = 8'hB5;
      bytes[6] = 8'hD9;
      bytes[7] = 8'($urandom);
      bytes[8] = 8'(lane);
      bytes[9] = 8'h5A;
      bytes[10] = 8'hC3;
      bytes[11] = 8'($urandom);
      if (opposite_pad_bit7)
        bytes[11][7] = ~bytes[7][7];
      bytes[12] = ~bytes[8];
      bytes[13] = ~bytes[9];
      bytes[14] = ~bytes[10];

      // Unique-byte error: one byte of UM0 to UM5 flipped, the same way in every marker.
      // A forged code in UM0 and UM3 first makes the marker wrong in a way that only the
      // check of the flipped byte's pair can reject.
      if (unique_error_byte[lane] >= 0) begin
        if (forged_code[lane] != 8'(lane)) begin
          bytes[8] = forged_code[lane];
          bytes[12] = ~forged_code[lane];
        end
        bytes[8 + unique_error_byte[lane] + (unique_error_byte[lane] >= 3 ? 1 : 0)] ^= unique_error_mask[lane];
      end
      if (planned == 0 && forged_plan[lane]) begin
        bytes[8] = forged_plan_code[lane];
        bytes[12] = ~forged_plan_code[lane];
      end
      if (markers_stopped[lane] || (planned >= 0 && planned < 32 && missed_plan[lane][int'(planned)]))
        bytes[0] = ~bytes[0];

      for (int b = 0; b < 15; b++)
        marker[8 * b +: 8] = bytes[b];

      // A common-byte error never hits one lane in two periods in a row, so the lock holds
      if ($urandom_range(99) < marker_error_pct) begin
        int error_bit;
        if ($urandom_range(1) == 1)
          error_bit = 64 + $urandom_range(55);
        else if (!common_error_last[lane])
          error_bit = $urandom_range(55);
        else
          error_bit = 64 + $urandom_range(55);
        marker[error_bit] = ~marker[error_bit];
        common_error_last[lane] = error_bit < 56 && (error_bit < 24 || error_bit >= 32);
      end
      else begin
        common_error_last[lane] = 0;
      end
      return marker;
    endfunction

    function void generate_pair();
      longint pair = generated_pairs;
      bit first = (pair % am_rows) == 0;
      longint base_word = pair * PAIR_ROWS;
      bit [5439:0] codeword [2];
      bit [119:0] marker [16];

      pair_first_block[int'(pair % HISTORY_PAIRS)] = data_blocks[0];
      for (int flow = 0; flow < 2; flow++) begin
        codeword[0] = '0;
        codeword[1] = '0;

        // Marker blocks
        if (first) begin
          for (int l = 0; l < 16; l++)
            marker[l] = make_marker(16 * flow + l, pair / am_rows);
          for (int n = 0; n < 192; n++) begin
            int w = n / 64;
            int s = (n % 64) / 16;
            int l = n % 16;
            codeword[n % 2][10 * (n / 2) +: 10] = marker[l][40 * w + 10 * s +: 10];
          end
        end

        // Data blocks in flow order, A even and B odd
        for (int i = (first ? 8 : 0); i < 40; i++)
          codeword[i % 2][257 * (i / 2) +: 257] = next_data_block(flow);

        // Parity pattern
        for (int c = 0; c < 2; c++)
          for (int bit_index = 5140; bit_index < 5440; bit_index += 20)
            codeword[c][bit_index +: 20] = 20'($urandom);

        // Pair symbols to lane words
        for (int n = 0; n < 1088; n++) begin
          int r = n / 64;
          int s = (n % 64) / 16;
          int l = n % 16;
          words[16 * flow + l][int'((base_word + r) % HISTORY_WORDS)][10 * s +: 10] = codeword[n % 2][10 * (n / 2) +: 10];
        end
      end
      generated_pairs++;
    endfunction

    // First marker period whose markers are not generated yet
    function longint next_period();
      return (generated_pairs + am_rows - 1) / am_rows;
    endfunction

    function longint generated_words();
      return generated_pairs * PAIR_ROWS;
    endfunction

    function bit [39:0] word_at(int lane, longint w);
      if (w < 0)
        return {8'(w * 97 + lane), 32'(w * 2654435761 + lane * 40503)};
      while (generated_words() <= w)
        generate_pair();
      if (w < generated_words() - HISTORY_WORDS)
        fail($sformatf("lane %0d word %0d requested after it left the history", lane, w));
      return with_fakes(lane, w, words[lane][int'(w % HISTORY_WORDS)]);
    endfunction

    function bit [39:0] with_fakes(int lane, longint w, bit [39:0] word);
      for (int f = 0; f < 3; f++) begin
        longint first = (f < 2) ? fake_word[lane][f] : w - w % period_words + period_words / 2;
        int shift = (f < 2) ? fake_shift[lane][f] : fake_every_shift[lane];
        if (first >= 0 && shift >= 0 && w >= first && w <= first + 2)
          for (int j = 0; j < 40; j++) begin
            longint position = 40 * (w - first) + j - shift;
            if (position >= 0 && position < 56)
              word[j] = fake_pattern[int'(position)];
          end
      end
      return word;
    endfunction

    function bit [39:0] bits_at(int lane, longint u);
      longint w = (u >= 0) ? u / 40 : -((-u + 39) / 40);
      int shift = int'(u - 40 * w);
      bit [79:0] pair = {word_at(lane, w + 1), word_at(lane, w)};
      return pair[shift +: 40];
    endfunction

    // SerDes word of partition g in lane cycle n
    function bit [159:0] serdes_word(int g, longint n);
      bit [159:0] data;
      longint start = boundary[g] + 160 * n;
      served_cycle[g] = n;
      served_time[g] = $realtime;
      for (int m = 0; m < 4; m++) begin
        int first = int'((m - start % 4 + 4) % 4);
        int lane = slot_lane[g][m];
        bit [39:0] lane_bits = bits_at(lane, ((start + first) >> 2) - delay_bits[lane]);
        for (int j = 0; j < 40; j++)
          data[first + 4 * j] = lane_bits[j];
      end
      return data;
    endfunction

    // Time at which PCS lane k of partition g starts to receive the marker of period p, while
    // its lane clock keeps its rate. Partition lane k takes bits k, k + 4, ... of the SerDes word.
    function real marker_time(int g, int k, longint p);
      longint first_bit = ((boundary[g] + 160 * served_cycle[g] + k) >> 2) - delay_bits[lane_at(g, k)];
      return served_time[g] + (40.0 * p * period_words - first_bit) / 40.0 * lane_period_ns;
    endfunction

    function bit [1279:0] row_at(longint w);
      bit [1279:0] row;
      for (int lane = 0; lane < LANES; lane++) begin
        bit [39:0] word = word_at(lane, w);
        int flow = lane / 16;
        int l = lane % 16;
        for (int s = 0; s < 4; s++)
          row[640 * flow + 320 * (l % 2) + 10 * (8 * s + l / 2) +: 10] = word[10 * s +: 10];
      end
      return row;
    endfunction

    function bit [65:0] mac_block(int flow, longint k);
      return mac_blocks[flow][int'(k % BLOCK_HISTORY)];
    endfunction
  endclass

  line_source shared_source;

  // Clos setting for a lane permutation, by edge colouring of the 4-regular group graph
  class clos_setting;
    bit [15:0] ingress [8];
    bit [15:0] egress [8];
    bit [15:0] middle [4][2];
    int colour [LANES];

    function bit find_path(int g, int m, ref bit visited [8], ref int owner [8], input int lane_of [LANES]);
      for (int p = 4 * g; p < 4 * g + 4; p++) begin
        int h = lane_of[p] / 4;
        if (colour[p] >= 0 || visited[h])
          continue;
        visited[h] = 1;
        if (owner[h] < 0 || find_path(owner[h] / 4, m, visited, owner, lane_of)) begin
          owner[h] = p;
          return 1;
        end
      end
      return 0;
    endfunction

    // lane_of[p]: logical lane that physical lane p must reach
    function void route(int lane_of [LANES], int rotate);
      for (int p = 0; p < LANES; p++)
        colour[p] = -1;
      for (int m = 0; m < 4; m++) begin
        int owner [8];
        for (int h = 0; h < 8; h++)
          owner[h] = -1;
        for (int g = 0; g < 8; g++) begin
          bit visited [8];
          for (int h = 0; h < 8; h++)
            visited[h] = 0;
          if (!find_path(g, m, visited, owner, lane_of))
            fail("no Clos setting found for the lane permutation");
        end
        for (int h = 0; h < 8; h++)
          colour[owner[h]] = m;
      end

      for (int i = 0; i < 8; i++) begin
        ingress[i] = 16'h00E4;
        egress[i] = 16'h00E4;
      end
      for (int m = 0; m < 4; m++) begin
        middle[m][0] = 0;
        middle[m][1] = 0;
      end
      for (int p = 0; p < LANES; p++) begin
        int m = (colour[p] + rotate) % 4;
        int g = p / 4;
        int k = p % 4;
        int h = lane_of[p] / 4;
        int j = lane_of[p] % 4;
        ingress[g][2 * m +: 2] = 2'(k);
        egress[h][2 * j +: 2] = 2'(m);
        if (h < 5)
          middle[m][0][3 * h +: 3] = 3'(g);
        else
          middle[m][1][3 * (h - 5) +: 3] = 3'(g);
      end
    endfunction
  endclass

  // MAC blocks against the transmitted stream, through the blocks that the decoder delivered
  typedef struct {
    longint k;
    bit excused;
    bit group_start;
    longint delivered;
  } mac_entry_t;

  class mac_checker;
    line_source source;
    mac_entry_t expected [2][$];
    bit syncing = 1;
    bit [65:0] held [$];
    int turn = 0;
    longint previous_block [2];
    bit previous_certain [2];
    bit group_pending [2];
    longint checked = 0;
    longint judged = 0;
    longint restarts = 0;

    function new(line_source source_handle);
      source = source_handle;
      flush();
    endfunction

    function void flush();
      for (int f = 0; f < 2; f++) begin
        expected[f].delete();
        previous_block[f] = -2;
        previous_certain[f] = 0;
        group_pending[f] = 0;
      end
      held.delete();
      syncing = 1;
    endfunction

    // The 58 bits of descrambler history sit in the previous data block of the flow
    function void delivered(int flow, bit marker, longint index, bit certain, bit corrupt, longint cycle);
      bit excused;
      if (marker) begin
        group_pending[flow] = 1;
        return;
      end
      excused = corrupt || previous_block[flow] != index - 1 || !previous_certain[flow];
      for (int j = 0; j < 4; j++) begin
        mac_entry_t entry;
        entry.k = 4 * index + j;
        entry.excused = excused;
        entry.group_start = (j == 0) && group_pending[flow];
        entry.delivered = cycle;
        expected[flow].push_back(entry);
      end
      group_pending[flow] = 0;
      previous_block[flow] = index;
      previous_certain[flow] = certain && !corrupt;
    endfunction

    function bit compare(int flow, mac_entry_t entry, bit [65:0] block, bit report);
      bit [65:0] want = source.mac_block(flow, entry.k);
      if (entry.excused || block == want)
        return 1;
      if (report)
        fail($sformatf("MAC block %0d of flow %0d is %h, expected %h", entry.k, flow, block, want));
      return 0;
    endfunction

    // Look for the marker group at which the stream restarted
    function void try_sync();
      for (int start0 = 0; start0 < expected[0].size(); start0++) begin
        int start1;
        int needed = (held.size() + 1) / 2;
        int judged_here = 0;
        bit good = 1;
        if (!expected[0][start0].group_start)
          continue;
        start1 = -1;
        for (int i = 0; i < expected[1].size(); i++)
          if (expected[1][i].k == expected[0][start0].k)
            start1 = i;
        if (start1 < 0 || !expected[1][start1].group_start)
          continue;
        if (start0 + needed > expected[0].size() || start1 + held.size() / 2 > expected[1].size())
          return;
        for (int n = 0; n < held.size() && good; n++) begin
          int flow = n % 2;
          mac_entry_t entry = expected[flow][(flow == 0 ? start0 : start1) + n / 2];
          good = compare(flow, entry, held[n], 0);
          if (!entry.excused)
            judged_here++;
        end
        if (good && judged_here >= 8) begin
          for (int i = 0; i < start0; i++)
            void'(expected[0].pop_front());
          for (int i = 0; i < start1; i++)
            void'(expected[1].pop_front());
          for (int n = 0; n < held.size(); n++) begin
            mac_entry_t entry = expected[n % 2].pop_front();
            if (!entry.excused)
              judged++;
          end
          checked += held.size();
          turn = held.size() % 2;
          held.delete();
          syncing = 0;
          restarts++;
          return;
        end
      end
      if (held.size() > 512)
        fail("MAC stream did not restart in order at a marker group");
    endfunction

    function void take(bit [65:0] block);
      mac_entry_t entry;
      if (syncing) begin
        held.push_back(block);
        if (held.size() >= 24)
          try_sync();
        return;
      end
      if (expected[turn].size() == 0)
        fail($sformatf("MAC block %h on flow %0d with no delivered block behind it", block, turn));
      entry = expected[turn].pop_front();
      void'(compare(turn, entry, block, 1));
      if (!entry.excused)
        judged++;
      checked++;
      turn ^= 1;
    endfunction

    // A delivered block that never leaves means the stream lost it
    function void check_progress(longint cycle, int limit);
      if (syncing)
        return;
      for (int f = 0; f < 2; f++)
        if (expected[f].size() > 0 && cycle - expected[f][0].delivered > limit)
          fail($sformatf("MAC block %0d of flow %0d not delivered %0d cycles after its 257-bit block",
                         expected[f][0].k, f, limit));
    endfunction
  endclass

  // Codeword rows against the lane words sent
  class row_checker;
    line_source source;
    bit running = 0;
    longint last_word = -1;
    longint checked = 0;
    int restarts = 0;
    bit [LANES-1:0] tolerated = '0;
    int tolerated_rows = 0;

    function new(line_source source_handle);
      source = source_handle;
    endfunction

    function bit [1279:0] lane_mask(bit [LANES-1:0] lanes);
      bit [1279:0] mask = '0;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane])
          for (int s = 0; s < 4; s++)
            mask[640 * (lane / 16) + 320 * (lane % 2) + 10 * (8 * s + (lane % 16) / 2) +: 10] = '1;
      return mask;
    endfunction

    function string difference(bit [1279:0] row, longint w);
      bit [1279:0] want = source.row_at(w);
      string text = "";
      int shown = 0;
      for (int lane = 0; lane < LANES; lane++)
        for (int s = 0; s < 4; s++) begin
          int at = 640 * (lane / 16) + 320 * (lane % 2) + 10 * (8 * s + (lane % 16) / 2);
          if (row[at +: 10] != want[at +: 10] && shown < 12) begin
            text = {text, $sformatf(" lane %0d symbol %0d got %h want %h;", lane, s, row[at +: 10], want[at +: 10])};
            shown++;
          end
        end
      return text;
    endfunction

    function bit row_matches(bit [1279:0] row, longint w);
      bit [1279:0] mask = ~lane_mask(tolerated);
      return ((row ^ source.row_at(w)) & mask) == '0;
    endfunction

    // Returns the word index of the row
    function longint check(bit [1279:0] row, bit start, bit am);
      longint w;
      if (am) begin
        longint newest = source.generated_words() - 1;
        longint oldest = source.generated_words() - HISTORY_WORDS + PAIR_ROWS;
        longint first_period = (oldest < 0) ? 0 : (oldest + source.period_words - 1) / source.period_words;
        if (running && last_word + 1 >= oldest && (last_word + 1) % source.period_words == 0 &&
            row_matches(row, last_word + 1)) begin
          w = last_word + 1;
        end
        else begin
          w = -1;
          for (longint p = newest / source.period_words; p >= first_period && w < 0; p--)
            if (row_matches(row, p * source.period_words))
              w = p * source.period_words;
          if (w < 0)
            fail("marker row matches no marker row that was sent");
          restarts++;
          tolerated = '0;
        end
      end
      else begin
        if (!running)
          fail("first valid row after a gap is not a marker row");
        w = last_word + 1;
        if (!row_matches(row, w))
          fail($sformatf("row %0d (period %0d, word %0d) differs:%s", w, w / source.period_words,
                         w % source.period_words, difference(row, w)));
      end
      if (start != (w % PAIR_ROWS == 0))
        fail($sformatf("cw_start is %0d on row %0d", start, w));
      if (am != (w % source.period_words == 0))
        fail($sformatf("cw_am is %0d on row %0d", am, w));
      if (tolerated != 0)
        tolerated_rows++;
      running = 1;
      last_word = w;
      checked++;
      return w;
    endfunction
  endclass

  // Decoder: rows to codeword pairs, parity stripped, blocks back after a fixed delay
  typedef struct {
    bit [256:0] data;
    bit marker;
    longint index;
    longint ready;
    bit corrupt;
  } fec_block_t;

  // The two flows run apart by at most flow_drift blocks beyond the set lag, because the
  // interface gives no bound and a real decoder keeps its flows within a few blocks
  class fec_decoder;
    line_source source;
    mac_checker mac;
    int delay = 40;
    int flow_lag = 0;
    int flow_drift = 4;
    longint sent [2] = '{0, 0};
    bit [1279:0] rows [PAIR_ROWS];
    int collected = 0;
    longint pair_word = 0;
    bit pair_first = 0;
    bit pair_corrupt = 0;
    fec_block_t waiting [2][$];
    int blocks_per_cycle [2];

    function new(line_source source_handle, mac_checker mac_handle);
      source = source_handle;
      mac = mac_handle;
    endfunction

    function void take_row(bit [1279:0] row, longint w, bit am, bit corrupt, longint cycle);
      if (w % PAIR_ROWS == 0) begin
        collected = 0;
        pair_word = w;
        pair_first = am;
        pair_corrupt = 0;
      end
      else if (collected == 0 || w != pair_word + collected) begin
        collected = 0;
        return;
      end
      rows[collected] = row;
      pair_corrupt |= corrupt;
      collected++;
      if (collected == PAIR_ROWS) begin
        decode(cycle);
        collected = 0;
      end
    endfunction

    function void decode(longint cycle);
      longint pair = pair_word / PAIR_ROWS;
      longint first_block = source.pair_first_block[int'(pair % HISTORY_PAIRS)];
      for (int flow = 0; flow < 2; flow++) begin
        bit [5439:0] codeword [2];
        for (int c = 0; c < 2; c++)
          for (int r = 0; r < PAIR_ROWS; r++)
            codeword[c][320 * r +: 320] = rows[r][640 * flow + 320 * c +: 320];
        for (int i = 0; i < 40; i++) begin
          fec_block_t block;
          block.data = codeword[i % 2][257 * (i / 2) +: 257];
          block.marker = pair_first && i < 8;
          block.index = first_block + i - (pair_first ? 8 : 0);
          block.ready = cycle + delay + (flow == 1 ? flow_lag : 0);
          block.corrupt = pair_corrupt;
          waiting[flow].push_back(block);
        end
      end
    endfunction

    // One transfer; accepted says whether the core takes it (outside reset)
    function void transfer(longint cycle, bit accepted, bit certain, output bit [1027:0] data,
                           output bit [3:0] valid, output bit [3:0] am);
      for (int s = 0; s < 4; s++)
        for (int chunk = 0; chunk < 257; chunk += 32)
          data[257 * s + chunk +: 32] = $urandom;
      valid = '0;
      am = '0;
      for (int flow = 0; flow < 2; flow++) begin
        int draw = $urandom_range(19);
        int count = (draw < 2) ? 0 : (draw < 5) ? 1 : 2;
        for (int i = 0; i < count; i++) begin
          fec_block_t block;
          if (waiting[flow].size() == 0 || waiting[flow][0].ready > cycle)
            break;
          if (sent[flow] - sent[1 - flow] >= flow_drift + (flow == 0 ? 2 * flow_lag : 0))
            break;
          block = waiting[flow].pop_front();
          data[257 * (2 * flow + i) +: 257] = block.data;
          valid[2 * flow + i] = 1'b1;
          sent[flow]++;
          am[2 * flow + i] = block.marker;
          if (accepted)
            mac.delivered(flow, block.marker, block.index, certain, block.corrupt, cycle);
        end
      end
    endfunction
  endclass

endpackage
