// Case files, kernel arithmetic and the coefficient sets the bench expects.
// They are class methods because the simulator then compiles each of them
// once, instead of once per call site.
package greenfinch_bench_pkg;
  import greenfinch_pkg::*;

  localparam int CASE_WORDS = 65536;
  localparam int MAX_TERMS = 14;
  localparam int MAX_SCENARIOS = 32;
  localparam int MAX_SETS = 32;
  localparam logic [31:0] CASE_MAGIC = 32'h6766_6463;

  class CaseFile;
    static logic [31:0] mem [CASE_WORDS];
    static int offset [16];

    static function string load(input string name);
      string path;
      path = {"tests/cases/", name, ".hex"};
      for (int i = 0; i < CASE_WORDS; i++) mem[i] = 32'h0;
      for (int i = 0; i < 16; i++) offset[i] = -1;
      $readmemh(path, mem);
      if (mem[0] !== CASE_MAGIC) return {path, " is missing or not a case file"};
      if (mem[1] != NUM_TERMS)
        return $sformatf("%s was generated for %0d terms, the package has %0d", path, mem[1], NUM_TERMS);
      for (int i = 0; i < mem[2]; i++) offset[mem[3 + 2 * i]] = mem[4 + 2 * i];
      return "";
    endfunction

    static function int word(input int section, input int index);
      return mem[offset[section] + index];
    endfunction

    static function int param(input int index);
      return mem[offset[1] + index];
    endfunction

    static function bit has(input int section);
      return offset[section] >= 0;
    endfunction
  endclass

  class Kernel;
    // Integer hash shared with model/stimulus.py
    static function logic [31:0] mix32(input logic [31:0] value);
      logic [31:0] v;
      v = value;
      v = v ^ (v >> 16);
      v = v * 32'h85EB_CA6B;
      v = v ^ (v >> 13);
      v = v * 32'hC2B2_AE35;
      v = v ^ (v >> 16);
      return v;
    endfunction

    static function int random_code(input int unsigned stream_cycle, input int phase, input int salt, input int shift);
      logic [31:0] key;
      logic [13:0] bits;
      int code;
      key = (stream_cycle * 8 + phase) ^ (salt * 32'h9E37_79B9);
      bits = mix32(key) >> 18;
      code = $signed(bits);
      return code >>> shift;
    endfunction

    static function int sat14(input longint value);
      if (value > 8191) return 8191;
      if (value < -8192) return -8192;
      return int'(value);
    endfunction

    static function int sat16(input longint value);
      if (value > 32767) return 32767;
      if (value < -32768) return -32768;
      return int'(value);
    endfunction

    static function int code_of(input logic [PHASES*CODE_BITS-1:0] word, input int phase);
      logic signed [CODE_BITS-1:0] code;
      code = word[phase*CODE_BITS +: CODE_BITS];
      return code;
    endfunction

    // Product term of the interface document: rounded at 2^-13, saturated
    static function int product_term(input int a, input int b);
      longint product;
      product = longint'(a) * longint'(b);
      return sat14((product + 4096) >>> 13);
    endfunction

    static function void terms(input int x0, input int x1, input int x2, input int x3, output int t [MAX_TERMS]);
      t[0] = x0;
      t[1] = x1;
      t[2] = x2;
      t[3] = x3;
      t[4] = product_term(x0, x0);
      t[5] = product_term(x0, x1);
      t[6] = product_term(x1, x1);
      t[7] = product_term(x0, x2);
      t[8] = product_term(x1, x2);
      t[9] = product_term(x2, x2);
      t[10] = product_term(x0, x3);
      t[11] = product_term(x1, x3);
      t[12] = product_term(x2, x3);
      t[13] = product_term(x3, x3);
    endfunction
  endclass

  // Coefficient sets in force: per scenario and phase, the sequence that the
  // phase must step through, one swap at a time
  class Sets;
    static logic signed [15:0] coef [MAX_SCENARIOS][PHASES][MAX_SETS][MAX_TERMS];
    static int count [MAX_SCENARIOS][PHASES];
    static int index [MAX_SCENARIOS][PHASES];
    static int unsigned slot_first [MAX_SCENARIOS][PHASES][MAX_SETS];
    static int unsigned slot_last [MAX_SCENARIOS][PHASES][MAX_SETS];
    static int unsigned seen [MAX_SCENARIOS][PHASES][MAX_SETS];
    static int unsigned last_old [MAX_SCENARIOS][PHASES][MAX_SETS];
    static int expected_updates [MAX_SCENARIOS][PHASES];
    static int expected_idles [MAX_SCENARIOS][PHASES];
    static bit alive [MAX_SCENARIOS];
    static int label [MAX_SCENARIOS];
    static int scenarios = 1;

    static function int corrected(input int t [MAX_TERMS], input int s, input int phase, input int m);
      longint accumulator;
      accumulator = 0;
      for (int k = 0; k < NUM_TERMS; k++) accumulator += longint'(coef[s][phase][m][k]) * t[k];
      return Kernel::sat14(t[0] + ((accumulator + 32768) >>> 16));
    endfunction

    // One scenario with a zero set in every phase, as after rst_n
    static function void single();
      scenarios = 1;
      alive[0] = 1'b1;
      label[0] = 0;
      reset();
    endfunction

    static function void reset();
      for (int s = 0; s < MAX_SCENARIOS; s++)
        for (int p = 0; p < PHASES; p++) begin
          count[s][p] = 1;
          index[s][p] = 0;
          for (int k = 0; k < MAX_TERMS; k++) coef[s][p][0][k] = 0;
        end
    endfunction

    // A swap the bench itself causes: every scenario gets the same next set
    static function void push(input int phase, input logic signed [15:0] coefs [MAX_TERMS]);
      for (int s = 0; s < scenarios; s++) begin
        coef[s][phase][count[s][phase]] = coefs;
        slot_first[s][phase][count[s][phase]] = 0;
        slot_last[s][phase][count[s][phase]] = 0;
        seen[s][phase][count[s][phase]] = 0;
        last_old[s][phase][count[s][phase]] = 0;
        count[s][phase]++;
      end
    endfunction

    static function bit settled(input int phase);
      for (int s = 0; s < scenarios; s++)
        if (alive[s] && index[s][phase] != count[s][phase] - 1) return 1'b0;
      return 1'b1;
    endfunction

    // Predicted sets of every scenario, as tests/gen_cases.py writes them
    static function string from_case(input int section);
      int at;
      int sets;
      at = 1;
      scenarios = CaseFile::word(section, 0);
      if (scenarios > MAX_SCENARIOS) return "too many scenarios in the case file";
      for (int s = 0; s < scenarios; s++) begin
        label[s] = CaseFile::word(section, at);
        at += 1;
        alive[s] = 1'b1;
        for (int p = 0; p < PHASES; p++) begin
          sets = CaseFile::word(section, at);
          at += 1;
          if (sets > MAX_SETS) return "too many sets in the case file";
          count[s][p] = sets;
          index[s][p] = 0;
          for (int m = 0; m < sets; m++) begin
            slot_first[s][p][m] = CaseFile::word(section, at);
            slot_last[s][p][m] = CaseFile::word(section, at + 1);
            seen[s][p][m] = 0;
            last_old[s][p][m] = 0;
            for (int k = 0; k < MAX_TERMS; k++)
              coef[s][p][m][k] = (k < NUM_TERMS) ? CaseFile::word(section, at + 2 + k) : 0;
            at += 2 + NUM_TERMS;
          end
        end
        for (int p = 0; p < PHASES; p++) begin
          expected_updates[s][p] = CaseFile::word(section, at);
          expected_idles[s][p] = CaseFile::word(section, at + 1);
          at += 2;
        end
      end
      return "";
    endfunction

    // A sample must match the phase's current set or the next one; a match
    // with the next one is its swap. Scenarios that match neither drop out.
    // The swap lies after the last word that only the old set explains.
    static function string check(input int unsigned word_cycle, input int phase, input int t [MAX_TERMS],
                                 input int observed, output bit any_alive);
      int expected_now;
      int m;
      string reason;

      any_alive = 1'b0;
      reason = "";
      for (int s = 0; s < scenarios; s++) begin
        if (!alive[s]) continue;
        m = index[s][phase];
        expected_now = corrected(t, s, phase, m);
        if (observed == expected_now) begin
          if (m + 1 < count[s][phase] && observed != corrected(t, s, phase, m + 1))
            last_old[s][phase][m + 1] = word_cycle;
          any_alive = 1'b1;
          continue;
        end
        if (m + 1 < count[s][phase] && observed == corrected(t, s, phase, m + 1)) begin
          index[s][phase] = m + 1;
          seen[s][phase][m + 1] = word_cycle;
          any_alive = 1'b1;
          continue;
        end
        alive[s] = 1'b0;
        reason = $sformatf("phase %0d word %0d: out %0d, expected %0d with set %0d of %0d (scenario %0d), x0..x3 %0d %0d %0d %0d",
                           phase, word_cycle, observed, expected_now, m, count[s][phase], label[s], t[0], t[1], t[2], t[3]);
        if (scenarios > 1) $display("bench: scenario dropped, %s", reason);
      end
      return reason;
    endfunction
  endclass
endpackage
