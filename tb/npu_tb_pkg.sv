`timescale 1ns / 1ps
// Reference model, stimulus records and random source of the npu_top testbench.
package npu_tb_pkg;

  // SIZES
  localparam int TILES = 8;
  localparam int LANES = 8;
  localparam int BUFFERS = 4;
  localparam int MACROS = 20;          // 16 banks, then the weight buffers
  localparam int WORDS = 256;
  localparam int FEATURES = 4096;
  localparam int REGION = 1024;
  localparam int MAX_BEATS = 256;
  localparam int FILL_DEST = 8;
  localparam int MAX_LISTS = 511;

  // CLOCK PHASES
  localparam real CLK_START_NS = 0.29;
  localparam real REG_CLK_START_NS = 1.37;
  localparam real TCK_START_NS = 6.11;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_STREAM_ERRORS = 12'h00C;
  localparam logic [11:0] REG_MBIST_REFUSED = 12'h010;
  localparam logic [11:0] REG_GROUPS = 12'h014;
  localparam logic [11:0] REG_BUSY_CYCLES = 12'h020;
  localparam logic [11:0] REG_RETIRED = 12'h040;
  localparam logic [11:0] REG_LANE_ERRORS = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h4E50_5501;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_MBIST_RESULT = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1000_6A3B;
  localparam int MBIST_FLAGS = 160;
  localparam int MBIST_MIN_CYCLES = 2560;    // 10 March C- operations on 256 words, one a cycle
  localparam int MBIST_MAX_CYCLES = 2700;

  // WEIGHT ENTRIES
  localparam logic [15:0] EMPTY_ENTRY = 16'h6000;   // null and end of list

  function automatic logic [15:0] weight_entry(int index, bit subtract, bit last);
    logic [15:0] entry;
    entry = '0;
    entry[11:0] = index[11:0];
    entry[12] = subtract;
    entry[13] = last;
    return entry;
  endfunction

  // REQUANTIZATION
  function automatic logic [7:0] requantize(int sum, int scale, int shift);
    longint product;
    longint rounding;
    longint value;
    product = longint'(sum) * longint'(scale);
    rounding = (shift == 0) ? 64'sd0 : (64'sd1 <<< (shift - 1));
    value = (product + rounding) >>> shift;
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return value[7:0];
  endfunction

  // OUTPUT BEATS
  function automatic logic [127:0] end_beat(bit parity);
    logic [127:0] beat;
    beat = '0;
    beat[47] = parity;
    beat[48] = 1'b1;
    return beat;
  endfunction

  function automatic string describe_beat(logic [127:0] beat);
    if (beat[48])
      return $sformatf("end of group, parity %0d (%h)", beat[47], beat);
    return $sformatf("tile %0d lane %0d list %0d parity %0d y %h (%h)",
                     beat[37:35], beat[34:32], beat[46:38], beat[47], beat[31:0], beat);
  endfunction

  // SRAM FAULTS
  // The SRAM models in tb/models give a stuck cell to every macro named here. The bench changes
  // the list only through these functions, which advance sram_fault_changes so that each model
  // reads it again at its next clock edge.
  typedef struct {
    string macro;       // instance names from the tile down, e.g. u_tile1.g_buffer[3]
    int word;
    int bit_number;
    bit value;
  } sram_fault_t;

  sram_fault_t sram_faults[$];
  int sram_fault_changes = 0;

  function automatic void sram_fault_add(string macro, int word, int bit_number, bit value);
    sram_fault_t fault;
    fault.macro = macro;
    fault.word = word;
    fault.bit_number = bit_number;
    fault.value = value;
    sram_faults.push_back(fault);
    sram_fault_changes++;
  endfunction

  function automatic void sram_fault_clear();
    sram_faults.delete();
    sram_fault_changes++;
  endfunction

  // Names in a flattened netlist are escaped, with a backslash and a trailing space, and may carry
  // a prefix (u_u_tile1, u_g_bank[0]). A path therefore matches when consecutive instance names
  // in it end in the parts of the fault's name.
  function automatic void split_path(string path, ref string parts[$]);
    string part;
    parts.delete();
    part = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        parts.push_back(part);
        part = "";
      end else if (path[i] != "\\" && path[i] != " ") begin
        part = {part, path.substr(i, i)};
      end
    end
    parts.push_back(part);
  endfunction

  function automatic bit ends_with(string text, string tail);
    if (tail.len() > text.len()) return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic bit path_matches(string path, string name);
    string path_parts[$];
    string name_parts[$];
    bit found;
    split_path(path, path_parts);
    split_path(name, name_parts);
    for (int i = 0; i + name_parts.size() <= path_parts.size(); i++) begin
      found = 1'b1;
      foreach (name_parts[k])
        if (!ends_with(path_parts[i + k], name_parts[k])) found = 1'b0;
      if (found) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Bit of the stuck cell of the macro at path, or -1 for a sound macro
  function automatic int sram_fault_bit(string path, output int word, output bit value);
    word = 0;
    value = 1'b0;
    foreach (sram_faults[i]) begin
      if (path_matches(path, sram_faults[i].macro)) begin
        word = sram_faults[i].word;
        value = sram_faults[i].value;
        return sram_faults[i].bit_number;
      end
    end
    return -1;
  endfunction

  // Macro m of tile t as the SRAM model's instance path shows it
  function automatic string macro_path(int tile, int macro);
    if (macro < 16) return $sformatf("u_tile%0d.g_bank[%0d]", tile, macro);
    return $sformatf("u_tile%0d.g_buffer[%0d]", tile, macro - 16);
  endfunction

  // RANDOM SOURCE
  // Own generator, so that a seed gives the same stimulus on every simulator and netlist.
  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) state = 64'd1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int limit);
      bit [31:0] value;
      value = next();
      return int'(value % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [511:0] wide();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) value[32 * i +: 32] = next();
      return value;
    endfunction
  endclass

  // STREAM PACKET
  class stream_packet;
    int dest;
    logic [511:0] beats[$];
    int hold_at = -1;      // the source stops before this beat until released
    bit later_dest_random;  // TDEST of every beat after the first is random

    function new(int packet_dest);
      dest = packet_dest;
    endfunction
  endclass

  // EXPECTED GROUP
  class expected_group;
    bit parity;
    logic [127:0] results[TILES * LANES][$];
    int remaining;
    int total;

    function void add(logic [127:0] beat);
      results[int'(beat[37:35]) * LANES + int'(beat[34:32])].push_back(beat);
      remaining++;
      total++;
    endfunction

    function string first_missing();
      for (int slot = 0; slot < TILES * LANES; slot++)
        if (results[slot].size() != 0) return describe_beat(results[slot][0]);
      return "none";
    endfunction

    // Same results in the same order for every lane
    function string differs(expected_group other);
      if (other.parity != parity) return $sformatf("parity %0d against %0d", other.parity, parity);
      for (int slot = 0; slot < TILES * LANES; slot++) begin
        if (other.results[slot].size() != results[slot].size())
          return $sformatf("tile %0d lane %0d has %0d results against %0d", slot / LANES, slot % LANES,
                           other.results[slot].size(), results[slot].size());
        foreach (results[slot][i])
          if (other.results[slot][i] !== results[slot][i])
            return $sformatf("%s against %s", describe_beat(other.results[slot][i]),
                             describe_beat(results[slot][i]));
      end
      return "";
    endfunction
  endclass

  // REFERENCE MODEL
  // Follows the stream beat by beat as the block accepts it. Expectations of a group are taken when
  // its fill's TLAST beat is accepted, because the acceptance rules keep later writes out of a
  // computing tile.
  class npu_model;
    logic [127:0] weights[TILES][BUFFERS][WORDS];
    bit weights_known[TILES][BUFFERS][WORDS];
    logic [31:0] activations[FEATURES];
    bit activations_known[FEATURES];
    bit loaded[TILES][LANES];
    int shift;
    bit parity;
    bit mbist_done;

    // Counters since rst_n
    longint retired_low[TILES];
    longint retired_high[TILES];
    longint lane_errors[TILES];
    longint stream_errors;
    longint mbist_refused;
    longint groups_started;

    // Open packet
    bit packet_open;
    int packet_dest;
    int packet_beat;
    bit packet_long;

    // Set when the stimulus relies on contents that the interface leaves undefined
    string problem;

    function new();
      foreach (weights[t, b, w]) begin
        weights[t][b][w] = '0;
        weights_known[t][b][w] = 1'b0;
      end
      foreach (activations[f]) begin
        activations[f] = '0;
        activations_known[f] = 1'b0;
      end
      problem = "";
      reset_core();
    endfunction

    function void reset_core();
      foreach (loaded[t, l]) loaded[t][l] = 1'b0;
      foreach (activations_known[f]) activations_known[f] = 1'b0;
      foreach (weights_known[t, b, w]) weights_known[t][b][w] = 1'b0;
      foreach (retired_low[t]) begin
        retired_low[t] = 0;
        retired_high[t] = 0;
        lane_errors[t] = 0;
      end
      shift = 0;
      parity = 1'b0;
      mbist_done = 1'b0;
      stream_errors = 0;
      mbist_refused = 0;
      groups_started = 0;
      packet_open = 1'b0;
      packet_dest = 0;
      packet_beat = 0;
      packet_long = 1'b0;
    endfunction

    // An accepted MBIST run overwrites every macro and unloads every lane
    function void mbist_accepted();
      foreach (loaded[t, l]) loaded[t][l] = 1'b0;
      foreach (activations_known[f]) activations_known[f] = 1'b0;
      foreach (weights_known[t, b, w]) weights_known[t][b][w] = 1'b0;
      mbist_done = 1'b0;
    endfunction

    function logic [15:0] entry(int tile, int lane, int number);
      int word;
      word = 2 * (number / 8) + lane % 2;
      if (!weights_known[tile][lane / 2][word] && problem == "")
        problem = $sformatf("tile %0d lane %0d reads weight word %0d, which is not defined", tile, lane, word);
      return weights[tile][lane / 2][word][16 * (number % 8) +: 16];
    endfunction

    function expected_group accept_beat(logic [511:0] data, int dest, bit last);
      expected_group group;
      group = null;
      if (!packet_open) begin
        packet_open = 1'b1;
        packet_dest = dest;
        packet_beat = 0;
        packet_long = 1'b0;
      end

      if (packet_beat < MAX_BEATS) begin
        if (packet_dest < TILES)
          write_weights(packet_beat, data);
        else if (packet_dest == FILL_DEST)
          write_activations(packet_beat, data);
      end else begin
        packet_long = 1'b1;
      end

      if (last) begin
        packet_open = 1'b0;
        if (packet_dest > FILL_DEST) stream_errors++;
        if (packet_long) stream_errors++;
        if (packet_dest == FILL_DEST) begin
          if (packet_long && problem == "") problem = "a fill longer than 256 beats has no specified start";
          group = start_group();
        end
      end else begin
        packet_beat++;
      end
      return group;
    endfunction

    function void write_weights(int beat, logic [511:0] data);
      if (beat == 0)
        for (int l = 0; l < LANES; l++) loaded[packet_dest][l] = 1'b0;
      for (int b = 0; b < BUFFERS; b++) begin
        weights[packet_dest][b][beat] = data[128 * b +: 128];
        weights_known[packet_dest][b][beat] = 1'b1;
      end
      if (beat < 2)
        for (int l = beat; l < LANES; l += 2) loaded[packet_dest][l] = 1'b1;
    endfunction

    function void write_activations(int beat, logic [511:0] data);
      for (int j = 0; j < 16; j++) begin
        activations[16 * beat + j] = data[32 * j +: 32];
        activations_known[16 * beat + j] = 1'b1;
      end
    endfunction

    function expected_group start_group();
      expected_group group;
      group = new();
      group.parity = parity;
      parity = !parity;
      groups_started++;
      for (int t = 0; t < TILES; t++)
        for (int l = 0; l < LANES; l++)
          if (loaded[t][l]) run_lane(group, t, l);
      return group;
    endfunction

    function void run_lane(expected_group group, int tile, int lane);
      int count;
      int number;
      count = int'(entry(tile, lane, 0));
      if (count > MAX_LISTS && problem == "")
        problem = $sformatf("tile %0d lane %0d has a list count of %0d", tile, lane, count);
      number = 2;

      for (int list = 0; list < count; list++) begin
        int scale;
        int sums[4];
        int used;
        bit finished;
        logic [127:0] beat;

        if (number >= REGION) begin
          lane_errors[tile]++;
          return;
        end
        scale = int'(entry(tile, lane, number));
        number++;
        sums = '{0, 0, 0, 0};
        used = 0;
        finished = 1'b0;

        while (number < REGION && !finished) begin
          logic [15:0] weight;
          weight = entry(tile, lane, number);
          number++;
          used++;
          if (!weight[14]) begin
            int index;
            index = int'(weight[11:0]);
            if (!activations_known[index] && problem == "")
              problem = $sformatf("tile %0d lane %0d reads feature %0d, which is not defined", tile, lane, index);
            for (int token = 0; token < 4; token++) begin
              int value;
              value = int'($signed(activations[index][8 * token +: 8]));
              sums[token] += weight[12] ? -value : value;
            end
          end
          finished = weight[13];
        end

        if (!finished) begin
          lane_errors[tile]++;
          retired_high[tile] += used;
          return;
        end
        retired_low[tile] += used;
        retired_high[tile] += used;

        beat = '0;
        for (int token = 0; token < 4; token++) beat[8 * token +: 8] = requantize(sums[token], scale, shift);
        beat[34:32] = lane[2:0];
        beat[37:35] = tile[2:0];
        beat[46:38] = list[8:0];
        beat[47] = group.parity;
        group.add(beat);
      end
    endfunction
  endclass

endpackage
