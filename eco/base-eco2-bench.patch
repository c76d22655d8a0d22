diff -ruN a/tb/acq_fault_pkg.sv b/tb/acq_fault_pkg.sv
--- a/tb/acq_fault_pkg.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/acq_fault_pkg.sv	2026-12-24 16:49:39.427986626 +0000
@@ -0,0 +1,340 @@
+`ifndef ACQ_FAULT_PKG_SV
+`define ACQ_FAULT_PKG_SV
+`timescale 1ns/1ps
+
+// Every macro model and the bench share this package. The file can be read once for each macro, so it is guarded.
+package acq_fault_pkg;
+
+  localparam int MACROS = 14;
+  localparam int WORDS = 256;
+  localparam int MARCH_STEPS = 5120;
+  localparam int PASS_STEPS = 2560;
+
+  // macro keys follow the fail bits of MBIST_STATUS
+  localparam int KEY_CAPTURE = 8;
+  localparam int KEY_SNAPSHOT_LOW = 12;
+  localparam int KEY_SNAPSHOT_HIGH = 13;
+
+  localparam int FAULT_STUCK = 0;
+  localparam int FAULT_TRANSITION = 1;
+  localparam int FAULT_INVERSION = 2;
+  localparam int FAULT_IDEMPOTENT = 3;
+  localparam int FAULT_ADDRESS = 4;
+
+  // word is the faulty cell's word, the aggressor's word of a coupling, or the address that reaches other. rising is
+  // the transition that fails (transition faults) or that triggers the victim (couplings), value the stuck or forced
+  // value.
+  typedef struct {
+    int macro;
+    int kind;
+    int word;
+    int bit_index;
+    int other;
+    bit rising;
+    bit value;
+  } fault_t;
+
+  fault_t faults[$];
+
+  // the datasheet's rule on accesses next to a BIST_EN change; the bench waives it around a core reset, which may
+  // clear BIST_EN next to an access
+  bit rule_on = 1'b0;
+  int rule_errors = 0;
+
+  // what the models saw: names by key, accesses and complete marches, for the bench's own checks
+  string claimed_name[$];
+  int claimed_key[$];
+  int bist_reads[MACROS] = '{default: 0};
+  int bist_writes[MACROS] = '{default: 0};
+  int marches[MACROS] = '{default: 0};
+  int march_errors[MACROS] = '{default: 0};
+
+  function automatic string fault_text(fault_t item);
+    case (item.kind)
+      FAULT_STUCK: return $sformatf("stuck-at-%0d at word %0d bit %0d", item.value, item.word, item.bit_index);
+      FAULT_TRANSITION: return $sformatf("%s transition fault at word %0d bit %0d", item.rising ? "rising" : "falling", item.word, item.bit_index);
+      FAULT_INVERSION: return $sformatf("inversion coupling %s, word %0d on word %0d bit %0d", item.rising ? "rising" : "falling", item.word,
+                                        item.other, item.bit_index);
+      FAULT_IDEMPOTENT: return $sformatf("idempotent coupling %s to %0d, word %0d on word %0d bit %0d", item.rising ? "rising" : "falling",
+                                         item.value, item.word, item.other, item.bit_index);
+      default: return $sformatf("address %0d reaches word %0d", item.word, item.other);
+    endcase
+  endfunction
+
+  // macro identity from the instance path, in RTL (lane[3].unit.energy_ram.macro) and in flat netlists
+  function automatic int digit_after(string path, string word);
+    int length;
+    length = word.len();
+    for (int k = 0; k + length <= path.len(); k++) begin
+      if (path.substr(k, k + length - 1) == word) begin
+        for (int j = k + length; j < path.len(); j++) begin
+          if (path[j] >= "0" && path[j] <= "9") return int'(path[j] - "0");
+        end
+        return -1;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic bit contains(string path, string word);
+    int length;
+    length = word.len();
+    for (int k = 0; k + length <= path.len(); k++) if (path.substr(k, k + length - 1) == word) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic int macro_key(string path, int width, bit two_port);
+    int number;
+    if (contains(path, "snapshot_low")) return (width == 64 && !two_port) ? KEY_SNAPSHOT_LOW : -1;
+    if (contains(path, "snapshot_high")) return (width == 64 && !two_port) ? KEY_SNAPSHOT_HIGH : -1;
+    if (two_port) begin
+      number = digit_after(path, "lane");
+      return (number >= 0 && number < 8) ? number : -1;
+    end
+    if (width != 32) return -1;
+    number = digit_after(path, "bank");
+    if (number < 0) number = digit_after(path, "capture");
+    return (number >= 0 && number < 4) ? KEY_CAPTURE + number : -1;
+  endfunction
+
+  function automatic void claim(int key, string path);
+    claimed_key.push_back(key);
+    claimed_name.push_back(path);
+  endfunction
+
+  function automatic void clear_faults();
+    faults.delete();
+  endfunction
+
+  // the word that an address reaches
+  function automatic int target(int key, int address);
+    foreach (faults[k]) begin
+      if (faults[k].macro == key && faults[k].kind == FAULT_ADDRESS && faults[k].word == address) return faults[k].other;
+    end
+    return address;
+  endfunction
+
+  // the word stored by a write of written over previous
+  function automatic logic [63:0] cell_write(int key, int word, logic [63:0] previous, logic [63:0] written);
+    logic [63:0] value;
+    value = written;
+    foreach (faults[k]) begin
+      if (faults[k].macro != key || faults[k].word != word) continue;
+      if (faults[k].kind == FAULT_STUCK) begin
+        value[faults[k].bit_index] = faults[k].value;
+      end else if (faults[k].kind == FAULT_TRANSITION) begin
+        if (previous[faults[k].bit_index] == !faults[k].rising && written[faults[k].bit_index] == faults[k].rising)
+          value[faults[k].bit_index] = !faults[k].rising;
+      end
+    end
+    return value;
+  endfunction
+
+  function automatic logic [63:0] cell_read(int key, int word, logic [63:0] stored);
+    logic [63:0] value;
+    value = stored;
+    foreach (faults[k]) begin
+      if (faults[k].macro == key && faults[k].word == word && faults[k].kind == FAULT_STUCK) value[faults[k].bit_index] = faults[k].value;
+    end
+    return value;
+  endfunction
+
+  // the victim of coupling fault number index when word changes from previous to written; victim is -1 when untouched
+  function automatic void coupling(int key, int word, logic [63:0] previous, logic [63:0] written, int index,
+                                   output int victim, output int bit_index, output bit invert, output bit value);
+    fault_t item;
+    victim = -1;
+    bit_index = 0;
+    invert = 1'b0;
+    value = 1'b0;
+    item = faults[index];
+    if (item.macro != key || item.word != word) return;
+    if (item.kind != FAULT_INVERSION && item.kind != FAULT_IDEMPOTENT) return;
+    if (previous[item.bit_index] != !item.rising || written[item.bit_index] != item.rising) return;
+    victim = item.other;
+    bit_index = item.bit_index;
+    invert = item.kind == FAULT_INVERSION;
+    value = item.value;
+  endfunction
+
+  // March C- step k of a run: both backgrounds, elements M0 to M5, ten operations a word
+  function automatic void march_step(int step, output int address, output bit write, output bit data, output bit checkerboard);
+    int local_step;
+    int element_step;
+    int element;
+    int word;
+    checkerboard = step >= PASS_STEPS;
+    local_step = step % PASS_STEPS;
+    if (local_step < WORDS) begin
+      address = local_step;
+      write = 1'b1;
+      data = 1'b0;
+      return;
+    end
+    if (local_step >= PASS_STEPS - WORDS) begin
+      address = local_step - (PASS_STEPS - WORDS);
+      write = 1'b0;
+      data = 1'b0;
+      return;
+    end
+    element_step = local_step - WORDS;
+    element = 1 + element_step / (2 * WORDS);
+    word = (element_step % (2 * WORDS)) / 2;
+    write = element_step % 2;
+    address = (element <= 2) ? word : WORDS - 1 - word;
+    // M1 and M3 read 0 and write 1, M2 and M4 read 1 and write 0
+    data = (element % 2 == 1) ? write : !write;
+  endfunction
+
+  // memory array of a model, 64 bits a word whatever the macro's width
+
+  function automatic void write_memory(int key, ref logic [63:0] memory[WORDS], input int address, input logic [63:0] data,
+                                       input logic [63:0] mask);
+    int word;
+    int victim;
+    int bit_index;
+    bit invert;
+    bit value;
+    logic [63:0] previous;
+    logic [63:0] written;
+    word = target(key, address);
+    previous = memory[word];
+    written = cell_write(key, word, previous, (previous & ~mask) | (data & mask));
+    memory[word] = written;
+    for (int k = 0; k < faults.size(); k++) begin
+      coupling(key, word, previous, written, k, victim, bit_index, invert, value);
+      if (victim < 0 || victim >= WORDS) continue;
+      if (invert) memory[victim][bit_index] = !memory[victim][bit_index];
+      else memory[victim][bit_index] = value;
+    end
+  endfunction
+
+  function automatic logic [63:0] read_memory(int key, ref logic [63:0] memory[WORDS], input int address);
+    int word;
+    word = target(key, address);
+    return cell_read(key, word, memory[word]);
+  endfunction
+
+  // the datasheet allows no read or write in the cycle before, of or after a BIST_EN change, on either set of inputs
+
+  typedef struct {
+    bit en;
+    bit access;
+    bit changed;
+    bit waived;
+    bit waive_next;
+  } rule_state_t;
+
+  function automatic void rule_edge(string where, ref rule_state_t state, input bit en, input bit access);
+    bit changed;
+    bit waived;
+    changed = en != state.en;
+    waived = state.waive_next || !rule_on;
+    state.waive_next = 1'b0;
+    if (changed && !waived && (access || state.access)) begin
+      rule_errors++;
+      $error("%s: access in the cycle %s BIST_EN %s", where, access ? "of" : "before", en ? "rises" : "falls");
+    end else if (rule_on && state.changed && !state.waived && access) begin
+      rule_errors++;
+      $error("%s: access in the cycle after BIST_EN %s", where, state.en ? "rose" : "fell");
+    end
+    state.waived = changed ? waived : 1'b0;
+    state.changed = changed;
+    state.en = en;
+    state.access = access;
+  endfunction
+
+  // a change of BIST_EN while the rule is off is waived at the next edge
+  function automatic void rule_change(ref rule_state_t state);
+    if (!rule_on) state.waive_next = 1'b1;
+  endfunction
+
+  // March C- at the pins, as the memory test section orders it: BIST_EN rises with no access, then one cycle
+  // with no access, 5,120 accesses in consecutive cycles, one cycle with no access, and BIST_EN falls
+
+  typedef struct {
+    bit en;
+    int cycle;
+    int step;
+    bit broken;
+    bit waived;
+  } march_state_t;
+
+  function automatic void march_change(ref march_state_t state);
+    if (!rule_on) state.waived = 1'b1;
+  endfunction
+
+  function automatic void march_error(int key, string where, ref march_state_t state, input string what);
+    march_errors[key]++;
+    if (march_errors[key] <= 3) $display("[%0.1f ns] march at %s: %s", $realtime, where, what);
+    state.broken = 1'b1;
+  endfunction
+
+  function automatic void march_edge(int key, string where, ref march_state_t state, input bit en, input bit write_access,
+                                     input bit read_access, input int write_address, input int read_address,
+                                     input logic [63:0] data, input logic [63:0] mask, input int width, input bit bad_enables);
+    int address;
+    bit write;
+    bit value;
+    bit checkerboard;
+    logic [63:0] expected;
+    logic [63:0] ones;
+    if (key < 0) return;
+    ones = (width == 64) ? '1 : 64'h0000_0000_FFFF_FFFF;
+    if (!rule_on) state.waived = 1'b1;
+    if (en && !state.en) begin
+      state.cycle = 0;
+      state.step = 0;
+      state.broken = 1'b0;
+    end
+    if (!en && state.en) begin
+      if (!state.waived && (state.cycle != MARCH_STEPS + 3 || state.step != MARCH_STEPS))
+        march_error(key, where, state, $sformatf("BIST_EN high for %0d cycles with %0d accesses, expected %0d and %0d",
+                                                 state.cycle, state.step, MARCH_STEPS + 3, MARCH_STEPS));
+      if (!state.waived && !state.broken) marches[key]++;
+      state.waived = 1'b0;
+    end else if (!en && rule_on) begin
+      state.waived = 1'b0;
+    end
+    state.en = en;
+    if (!en) return;
+
+    if (bad_enables && !state.waived) march_error(key, where, state, "enables out of order for a march");
+    if (write_access) bist_writes[key]++;
+    if (read_access) bist_reads[key]++;
+    if (state.cycle < 2 || state.cycle >= MARCH_STEPS + 2) begin
+      if ((write_access || read_access) && !state.waived)
+        march_error(key, where, state, $sformatf("access in cycle %0d after the BIST_EN rise", state.cycle));
+    end else if (!state.waived && !state.broken) begin
+      march_step(state.cycle - 2, address, write, value, checkerboard);
+      expected = pattern(value, checkerboard, address) & ones;
+      if (write && !(write_access && !read_access))
+        march_error(key, where, state, $sformatf("step %0d: no write alone where March C- writes", state.step));
+      else if (!write && !(read_access && !write_access))
+        march_error(key, where, state, $sformatf("step %0d: no read alone where March C- reads", state.step));
+      else if (write && write_address != address)
+        march_error(key, where, state, $sformatf("step %0d: write to %0d, expected %0d", state.step, write_address, address));
+      else if (!write && read_address != address)
+        march_error(key, where, state, $sformatf("step %0d: read of %0d, expected %0d", state.step, read_address, address));
+      else if (write && (data & ones) !== expected)
+        march_error(key, where, state, $sformatf("step %0d: data %h, expected %h", state.step, data & ones, expected));
+      else if (write && (mask & ones) !== ones)
+        march_error(key, where, state, $sformatf("step %0d: bit mask %h", state.step, mask & ones));
+    end
+    if ((write_access || read_access) && state.cycle >= 2 && state.cycle < MARCH_STEPS + 2) state.step++;
+    state.cycle++;
+  endfunction
+
+  function automatic logic [63:0] pattern(bit data, bit checkerboard, int address);
+    logic [63:0] value;
+    bit even;
+    bit odd;
+    even = checkerboard ? (data ^ address[0]) : data;
+    odd = checkerboard ? (!data ^ address[0]) : data;
+    for (int k = 0; k < 64; k++) value[k] = (k % 2 == 0) ? even : odd;
+    return value;
+  endfunction
+
+endpackage
+
+`endif
diff -ruN a/tb/acq_sram_models.sv b/tb/acq_sram_models.sv
--- a/tb/acq_sram_models.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/acq_sram_models.sv	2026-12-24 16:49:39.427770489 +0000
@@ -0,0 +1,234 @@
+`ifndef ACQ_SRAM_MODELS_SV
+`define ACQ_SRAM_MODELS_SV
+`timescale 1ns/1ps
+
+// Behavioural models of the three SRAM macros, with the faults of acq_fault_pkg in their arrays. The file serves
+// all three macros and may be read once for each, so it is guarded.
+
+module acq_sram_1p #(
+  parameter int WIDTH = 32
+) (
+  input  wire             A_CLK,
+  input  wire             A_MEN,
+  input  wire             A_WEN,
+  input  wire             A_REN,
+  input  wire [7:0]       A_ADDR,
+  input  wire [WIDTH-1:0] A_DIN,
+  input  wire             A_DLY,
+  output wire [WIDTH-1:0] A_DOUT,
+  input  wire [WIDTH-1:0] A_BM,
+  input  wire             A_BIST_CLK,
+  input  wire             A_BIST_EN,
+  input  wire             A_BIST_MEN,
+  input  wire             A_BIST_WEN,
+  input  wire             A_BIST_REN,
+  input  wire [7:0]       A_BIST_ADDR,
+  input  wire [WIDTH-1:0] A_BIST_DIN,
+  input  wire [WIDTH-1:0] A_BIST_BM
+);
+
+  import acq_fault_pkg::*;
+
+  logic [63:0] memory [WORDS];
+  logic [WIDTH-1:0] dout;
+  int key;
+  string where;
+  rule_state_t rule = '{default: 0};
+  march_state_t march = '{default: 0};
+
+  assign A_DOUT = dout;
+
+  initial begin
+    where = $sformatf("%m");
+    key = macro_key(where, WIDTH, 1'b0);
+    claim(key, where);
+    if (key < 0) $error("%s is not a macro of the memory test", where);
+  end
+
+  // write, read, or write-through, which shows the stored word
+  task automatic operate(bit enable, bit write, bit read, logic [7:0] address, logic [WIDTH-1:0] data, logic [WIDTH-1:0] mask);
+    if (!enable) return;
+    if (write) write_memory(key, memory, int'(address), 64'(data), 64'(mask));
+    if (read) dout <= WIDTH'(read_memory(key, memory, int'(address)));
+  endtask
+
+  always @(posedge A_CLK) begin
+    if (A_BIST_EN !== 1'b1) operate(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
+  end
+
+  always @(posedge A_BIST_CLK) begin
+    if (A_BIST_EN === 1'b1) operate(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
+  end
+
+  // checks
+  always @(A_BIST_EN) begin
+    rule_change(rule);
+    march_change(march);
+  end
+
+  always @(posedge A_CLK) begin
+    rule_edge(where, rule, A_BIST_EN, (A_MEN && (A_WEN || A_REN)) || (A_BIST_MEN && (A_BIST_WEN || A_BIST_REN)));
+    march_edge(key, where, march, A_BIST_EN, A_BIST_MEN && A_BIST_WEN, A_BIST_MEN && A_BIST_REN && !A_BIST_WEN,
+               int'(A_BIST_ADDR), int'(A_BIST_ADDR), 64'(A_BIST_DIN), 64'(A_BIST_BM), WIDTH, 1'b0);
+  end
+
+endmodule
+
+module RM_IHPSG13_1P_256x32_c2_bm_bist (
+  input  wire        A_CLK,
+  input  wire        A_MEN,
+  input  wire        A_WEN,
+  input  wire        A_REN,
+  input  wire [7:0]  A_ADDR,
+  input  wire [31:0] A_DIN,
+  input  wire        A_DLY,
+  output wire [31:0] A_DOUT,
+  input  wire [31:0] A_BM,
+  input  wire        A_BIST_CLK,
+  input  wire        A_BIST_EN,
+  input  wire        A_BIST_MEN,
+  input  wire        A_BIST_WEN,
+  input  wire        A_BIST_REN,
+  input  wire [7:0]  A_BIST_ADDR,
+  input  wire [31:0] A_BIST_DIN,
+  input  wire [31:0] A_BIST_BM
+);
+
+  acq_sram_1p #(.WIDTH(32)) core (.*);
+
+endmodule
+
+module RM_IHPSG13_1P_256x64_c2_bm_bist (
+  input  wire        A_CLK,
+  input  wire        A_MEN,
+  input  wire        A_WEN,
+  input  wire        A_REN,
+  input  wire [7:0]  A_ADDR,
+  input  wire [63:0] A_DIN,
+  input  wire        A_DLY,
+  output wire [63:0] A_DOUT,
+  input  wire [63:0] A_BM,
+  input  wire        A_BIST_CLK,
+  input  wire        A_BIST_EN,
+  input  wire        A_BIST_MEN,
+  input  wire        A_BIST_WEN,
+  input  wire        A_BIST_REN,
+  input  wire [7:0]  A_BIST_ADDR,
+  input  wire [63:0] A_BIST_DIN,
+  input  wire [63:0] A_BIST_BM
+);
+
+  acq_sram_1p #(.WIDTH(64)) core (.*);
+
+endmodule
+
+module RM_IHPSG13_2P_256x32_c2_bm_bist (
+  input  wire        A_CLK,
+  input  wire        A_MEN,
+  input  wire        A_WEN,
+  input  wire        A_REN,
+  input  wire [7:0]  A_ADDR,
+  input  wire [31:0] A_DIN,
+  input  wire        A_DLY,
+  output wire [31:0] A_DOUT,
+  input  wire [31:0] A_BM,
+  input  wire        A_BIST_CLK,
+  input  wire        A_BIST_EN,
+  input  wire        A_BIST_MEN,
+  input  wire        A_BIST_WEN,
+  input  wire        A_BIST_REN,
+  input  wire [7:0]  A_BIST_ADDR,
+  input  wire [31:0] A_BIST_DIN,
+  input  wire [31:0] A_BIST_BM,
+  input  wire        B_CLK,
+  input  wire        B_MEN,
+  input  wire        B_WEN,
+  input  wire        B_REN,
+  input  wire [7:0]  B_ADDR,
+  input  wire [31:0] B_DIN,
+  input  wire        B_DLY,
+  output wire [31:0] B_DOUT,
+  input  wire [31:0] B_BM,
+  input  wire        B_BIST_CLK,
+  input  wire        B_BIST_EN,
+  input  wire        B_BIST_MEN,
+  input  wire        B_BIST_WEN,
+  input  wire        B_BIST_REN,
+  input  wire [7:0]  B_BIST_ADDR,
+  input  wire [31:0] B_BIST_DIN,
+  input  wire [31:0] B_BIST_BM
+);
+
+  import acq_fault_pkg::*;
+
+  // both ports reach one array and resolve no conflict between them
+  logic [63:0] memory [WORDS];
+  logic [31:0] dout_a;
+  logic [31:0] dout_b;
+  int key;
+  string where;
+  rule_state_t rule_a = '{default: 0};
+  rule_state_t rule_b = '{default: 0};
+  march_state_t march = '{default: 0};
+
+  assign A_DOUT = dout_a;
+  assign B_DOUT = dout_b;
+
+  initial begin
+    where = $sformatf("%m");
+    key = macro_key(where, 32, 1'b1);
+    claim(key, where);
+    if (key < 0) $error("%s is not a macro of the memory test", where);
+  end
+
+  task automatic operate_a(bit enable, bit write, bit read, logic [7:0] address, logic [31:0] data, logic [31:0] mask);
+    if (!enable) return;
+    if (write) write_memory(key, memory, int'(address), 64'(data), 64'(mask));
+    if (read) dout_a <= 32'(read_memory(key, memory, int'(address)));
+  endtask
+
+  task automatic operate_b(bit enable, bit write, bit read, logic [7:0] address, logic [31:0] data, logic [31:0] mask);
+    if (!enable) return;
+    if (write) write_memory(key, memory, int'(address), 64'(data), 64'(mask));
+    if (read) dout_b <= 32'(read_memory(key, memory, int'(address)));
+  endtask
+
+  always @(posedge A_CLK) begin
+    if (A_BIST_EN !== 1'b1) operate_a(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
+  end
+
+  always @(posedge A_BIST_CLK) begin
+    if (A_BIST_EN === 1'b1) operate_a(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
+  end
+
+  always @(posedge B_CLK) begin
+    if (B_BIST_EN !== 1'b1) operate_b(B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM);
+  end
+
+  always @(posedge B_BIST_CLK) begin
+    if (B_BIST_EN === 1'b1) operate_b(B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM);
+  end
+
+  // checks
+  always @(A_BIST_EN) begin
+    rule_change(rule_a);
+    march_change(march);
+  end
+
+  always @(B_BIST_EN) rule_change(rule_b);
+
+  always @(posedge B_CLK) begin
+    rule_edge({where, " port B"}, rule_b, B_BIST_EN, (B_MEN && (B_WEN || B_REN)) || (B_BIST_MEN && (B_BIST_WEN || B_BIST_REN)));
+  end
+
+  // the march writes through port A and reads through port B, and both ports share the clock net
+  always @(posedge A_CLK) begin
+    rule_edge({where, " port A"}, rule_a, A_BIST_EN, (A_MEN && (A_WEN || A_REN)) || (A_BIST_MEN && (A_BIST_WEN || A_BIST_REN)));
+    march_edge(key, where, march, A_BIST_EN, A_BIST_MEN && A_BIST_WEN, B_BIST_MEN && B_BIST_REN, int'(A_BIST_ADDR),
+               int'(B_BIST_ADDR), 64'(A_BIST_DIN), 64'(A_BIST_BM), 32,
+               A_BIST_EN !== B_BIST_EN || A_BIST_REN === 1'b1 || B_BIST_WEN === 1'b1);
+  end
+
+endmodule
+
+`endif
diff -ruN a/tb/galium_acq_tb.sv b/tb/galium_acq_tb.sv
--- a/tb/galium_acq_tb.sv	2026-12-24 16:49:39.422839481 +0000
+++ b/tb/galium_acq_tb.sv	2026-12-24 21:37:18.100178654 +0000
@@ -253,6 +253,11 @@
   int arms_checked = 0;
   longint record_push_cycle = -1;
   bit print_frames = 1'b0;
+  bit status_unchecked = 1'b0;
+  // records taken but kept from the model, for the memory test's start rule
+  bit records_unmodelled = 1'b0;
+  int records_held = 0;
+  longint record_held_cycle = -1;
 
   // helpers
 
@@ -583,7 +588,9 @@
     prev_handoff_valid = (handoff_valid === 1'b1);
 
     // status against the model
-    if (status !== dut_status_last) begin
+    if (status_unchecked) begin
+      dut_status_last = status;
+    end else if (status !== dut_status_last) begin
       if (status[2] && !dut_status_last[2]) begin
         windows_seen++;
         check_arm();
@@ -678,7 +685,7 @@
   function automatic void hold_ready_after(logic [95:0] record);
     if (model.state != ST_IDLE && model.state != ST_TRACK) return;
     record_take_cycle = core_cycle;
-    ready_low_until = core_cycle + (record[0] ? PREDICT_CYCLES : 1);
+    ready_low_until = core_cycle + ((record[0] && !model.mbist_busy) ? PREDICT_CYCLES : 1);
   endfunction
 
   // the record taken at the edge that raises handoff_valid belongs to track, so it waits for the finish and then updates
@@ -729,6 +736,12 @@
     end
     meas_valid = 1'b1;
     meas_data = rec_queue[0];
+    if (meas_ready === 1'b1 && records_unmodelled) begin
+      records_held++;
+      record_held_cycle = core_cycle;
+      rec_queue.delete(0);
+      return;
+    end
     if (meas_ready === 1'b1) begin
       record_push_cycle = core_cycle;
       hold_ready_after(rec_queue[0]);
@@ -1063,8 +1076,8 @@
     bit energy;
     energy = addr >= 'h1000 && addr <= 'h17FF;
     if (core_in_reset) return int'(RSP_FAILED);
-    if (write) return (addr >= 'h0001 && addr <= 'h000D) ? int'(RSP_OK) : int'(RSP_BAD);
-    if (!(addr <= 'h000D || (addr >= 'h0010 && addr <= 'h0016) || energy)) return int'(RSP_BAD);
+    if (write) return (addr >= 'h0001 && addr <= 'h000D || addr == 'h0020) ? int'(RSP_OK) : int'(RSP_BAD);
+    if (!(addr <= 'h000D || (addr >= 'h0010 && addr <= 'h0016) || addr == 'h0020 || addr == 'h0021 || energy)) return int'(RSP_BAD);
     if (energy && model.read_fails(addr)) return int'(RSP_FAILED);
     return int'(RSP_OK);
   endfunction
@@ -1219,6 +1232,7 @@
     while (core_in_reset || ring_in_reset) @(core_tick);
     ring_cycles(3);
     samples_on = 1'b1;
+    acq_fault_pkg::rule_on = 1'b1;
   endtask
 
   // with a sample in every cycle the status pin shows a coast by timeout four samples after the model enters it: one
@@ -1241,6 +1255,9 @@
     cycles(300);
     if (model.handoff_q.size() > 0) fail($sformatf("%0d handoffs expected by the model never came", model.handoff_q.size()));
     if (model.replay_q.size() > 0) fail($sformatf("%0d replay packets expected by the model never came", model.replay_q.size()));
+    for (int key = 0; key < acq_fault_pkg::MACROS; key++)
+      if (acq_fault_pkg::march_errors[key] != 0) fail($sformatf("macro %0d saw %0d faults in the march at its pins", key, acq_fault_pkg::march_errors[key]));
+    if (acq_fault_pkg::rule_errors != 0) fail($sformatf("%0d accesses next to a BIST_EN change", acq_fault_pkg::rule_errors));
     verdict_given = 1'b1;
     $display("summary %s: samples %0d, handoffs %0d, windows %0d, coasts %0d, lost %0d, records %0d (+%0d burst)",
              test_name, n_acc, handoffs, windows_seen, coasts_seen, losts_seen, records_taken, burst_taken);
@@ -1573,8 +1590,10 @@
     end
     reg_write(ADDR_FRAME_LEN, 32'd1000);
     reg_check(ADDR_FRAME_LEN);
-    unmapped = '{'h000E, 'h000F, 'h0017, 'h0018, 'h0020, 'h0100, 'h0FFF, 'h1800, 'h2000, 'h8000, 'hFFFF};
-    readonly = '{'h0000, 'h0010, 'h0011, 'h0012, 'h0013, 'h0016, 'h1000, 'h17FF};
+    unmapped = '{'h000E, 'h000F, 'h0017, 'h0018, 'h001F, 'h0022, 'h0100, 'h0FFF, 'h1800, 'h2000, 'h8000, 'hFFFF};
+    readonly = '{'h0000, 'h0010, 'h0011, 'h0012, 'h0013, 'h0016, 'h0021, 'h1000, 'h17FF};
+    reg_check(ADDR_MBIST_CTRL);
+    reg_check(ADDR_MBIST_STATUS);
     foreach (unmapped[k]) reg_check(unmapped[k]);
     foreach (unmapped[k]) reg_write(unmapped[k], $urandom);
     foreach (readonly[k]) reg_write(readonly[k], $urandom);
@@ -2531,6 +2550,441 @@
     finish_test();
   endtask
 
+  // memory test
+
+  localparam int MBIST_MARCH_CYCLES = 5120;
+  localparam int MBIST_RUN_LIMIT = 6000;
+  localparam int MBIST_VARIANTS = 7;
+  localparam logic [31:0] MBIST_RUN_BUSY = 32'h0000_0001;
+  localparam logic [31:0] MBIST_RUN_REFUSED = 32'h0000_0004;
+
+  longint mbist_start_cycle = 0;
+  longint mbist_shortest = 1 << 30;
+  longint mbist_longest = 0;
+  int mbist_marches [acq_fault_pkg::MACROS];
+  int mbist_reads [acq_fault_pkg::MACROS];
+  int mbist_writes [acq_fault_pkg::MACROS];
+  int mbist_injected = 0;
+  int mbist_detected = 0;
+  int mbist_runs = 0;
+
+  // every macro model has found its own key in its instance name, and no two share one
+  task automatic mbist_macros_named();
+    int seen [acq_fault_pkg::MACROS];
+    int key;
+    foreach (seen[k]) seen[k] = 0;
+    foreach (acq_fault_pkg::claimed_key[k]) begin
+      key = acq_fault_pkg::claimed_key[k];
+      if (key < 0 || key >= acq_fault_pkg::MACROS) fail($sformatf("macro %s has no key", acq_fault_pkg::claimed_name[k]));
+      else seen[key]++;
+      if (verbose) note($sformatf("macro %0d is %s", key, acq_fault_pkg::claimed_name[k]));
+    end
+    foreach (seen[k]) if (seen[k] != 1) fail($sformatf("macro key %0d named by %0d models", k, seen[k]));
+  endtask
+
+  task automatic mbist_read(output logic [31:0] value);
+    bit got;
+    logic [7:0] code;
+    ring_access(1'b0, ADDR_MBIST_STATUS, 32'h0, got, code, value);
+    if (!got) fail("no response to a read of MBIST_STATUS");
+    else if (code !== RSP_OK) fail($sformatf("read of MBIST_STATUS answered %h", code));
+  endtask
+
+  task automatic mbist_check(string what);
+    logic [31:0] value;
+    logic [31:0] mask;
+    mbist_read(value);
+    mask = model.mbist_status_mask();
+    if ((value & mask) !== (model.read_reg(ADDR_MBIST_STATUS) & mask))
+      fail($sformatf("%s: MBIST_STATUS %h, model %h", what, value, model.read_reg(ADDR_MBIST_STATUS)));
+    reg_check(ADDR_MBIST_CTRL);
+  endtask
+
+  // bits 31:1 of MBIST_CTRL are written with noise, and read zero
+  task automatic mbist_write(bit run);
+    reg_write(ADDR_MBIST_CTRL, {31'($urandom), run});
+  endtask
+
+  task automatic mbist_start(logic [acq_fault_pkg::MACROS-1:0] expected, string what);
+    foreach (mbist_marches[k]) begin
+      mbist_marches[k] = acq_fault_pkg::marches[k];
+      mbist_reads[k] = acq_fault_pkg::bist_reads[k];
+      mbist_writes[k] = acq_fault_pkg::bist_writes[k];
+    end
+    model.mbist_expected = expected;
+    mbist_start_cycle = core_cycle;
+    mbist_write(1'b1);
+    if (!model.mbist_busy) fail($sformatf("%s: model refused the start", what));
+    mbist_check($sformatf("%s, just started", what));
+  endtask
+
+  // poll until busy falls; done must come after the march and within the run's allowance
+  task automatic mbist_wait_done(string what, output logic [31:0] value);
+    longint elapsed;
+    logic [31:0] mask;
+    while (core_cycle < mbist_start_cycle + MBIST_MARCH_CYCLES - 200) cycles(100);
+    forever begin
+      mbist_read(value);
+      elapsed = core_cycle - mbist_start_cycle;
+      if (value[0] !== 1'b1) break;
+      if (elapsed > MBIST_RUN_LIMIT + 150) begin
+        fail($sformatf("%s: run still busy %0d cycles after its start", what, elapsed));
+        return;
+      end
+      cycles(10);
+    end
+    if (elapsed < MBIST_MARCH_CYCLES) fail($sformatf("%s: run over %0d cycles after its start, shorter than the march", what, elapsed));
+    if (elapsed > mbist_longest) mbist_longest = elapsed;
+    if (elapsed < mbist_shortest) mbist_shortest = elapsed;
+    model.mbist_finish();
+    mask = model.mbist_status_mask();
+    if ((value & mask) !== (model.read_reg(ADDR_MBIST_STATUS) & mask))
+      fail($sformatf("%s: MBIST_STATUS %h at the end, model %h", what, value, model.read_reg(ADDR_MBIST_STATUS)));
+    if (model.mbist_done_open) note($sformatf("%s: done reads %0d after a start refused during the run", what, value[1]));
+    mbist_runs++;
+
+    // the march at the pins of every macro, from the models
+    for (int key = 0; key < acq_fault_pkg::MACROS; key++) begin
+      if (acq_fault_pkg::marches[key] != mbist_marches[key] + 1)
+        fail($sformatf("%s: macro %0d ran %0d full marches, expected one", what, key, acq_fault_pkg::marches[key] - mbist_marches[key]));
+      else if (acq_fault_pkg::bist_reads[key] - mbist_reads[key] != MBIST_MARCH_CYCLES / 2 ||
+               acq_fault_pkg::bist_writes[key] - mbist_writes[key] != MBIST_MARCH_CYCLES / 2)
+        fail($sformatf("%s: macro %0d saw %0d reads and %0d writes", what, key, acq_fault_pkg::bist_reads[key] - mbist_reads[key],
+                       acq_fault_pkg::bist_writes[key] - mbist_writes[key]));
+    end
+  endtask
+
+  // faults covered by March C-, in the variants stuck-at 0 and 1, transition up and down, inversion and idempotent
+  // coupling on a neighbour word, and an address reaching another word
+  function automatic acq_fault_pkg::fault_t mbist_fault(int macro, int variant);
+    acq_fault_pkg::fault_t item;
+    item.macro = macro;
+    item.word = ($urandom_range(0, 7) == 0) ? ($urandom_range(0, 1) ? 255 : 0) : $urandom_range(0, 255);
+    item.bit_index = $urandom_range(0, (macro >= acq_fault_pkg::KEY_SNAPSHOT_LOW) ? 63 : 31);
+    item.rising = $urandom_range(0, 1);
+    item.value = $urandom_range(0, 1);
+    if (item.word == 0) item.other = 1;
+    else if (item.word == 255) item.other = 254;
+    else item.other = $urandom_range(0, 1) ? item.word + 1 : item.word - 1;
+    case (variant)
+      0, 1: begin
+        item.kind = acq_fault_pkg::FAULT_STUCK;
+        item.value = variant == 1;
+      end
+      2, 3: begin
+        item.kind = acq_fault_pkg::FAULT_TRANSITION;
+        item.rising = variant == 2;
+      end
+      4: item.kind = acq_fault_pkg::FAULT_INVERSION;
+      5: item.kind = acq_fault_pkg::FAULT_IDEMPOTENT;
+      default: begin
+        item.kind = acq_fault_pkg::FAULT_ADDRESS;
+        do item.other = $urandom_range(0, 255); while (item.other == item.word);
+      end
+    endcase
+    return item;
+  endfunction
+
+  task automatic mbist_energy_pattern(int words);
+    int unsigned addr;
+    hold_samples();
+    for (int k = 0; k < words; k++) begin
+      addr = ADDR_ENERGY + ((k < 16) ? 32'(k * 129) : $urandom_range(0, 2047));
+      if (model.read_reg(addr) !== ((addr % 2) ? MBIST_ODD_WORD : MBIST_EVEN_WORD)) fail($sformatf("model holds %h at %h after a run", model.read_reg(addr), addr));
+      reg_check(addr);
+    end
+    samples_on = 1'b1;
+    energy_known = 1'b1;
+  endtask
+
+  // locked records during a run are taken and dropped, and the engine stays idle
+  task automatic mbist_records(int count);
+    int taken;
+    longint limit;
+    taken = records_taken;
+    for (int k = 0; k < count; k++) queue_record({32'($urandom), 32'($urandom), 24'($urandom), 7'($urandom), 1'b1});
+    limit = core_cycle + 200 * count;
+    while (rec_queue.size() > 0 && core_cycle < limit) @(core_tick);
+    cycles(20);
+    if (records_taken != taken + count) fail($sformatf("%0d of %0d records taken during a run", records_taken - taken, count));
+    if (status !== 4'h0) fail($sformatf("status %b after records during a run", status));
+  endtask
+
+  // a core reset may clear BIST_EN next to an access, which the macro rule then waives
+  task automatic mbist_core_reset();
+    acq_fault_pkg::rule_on = 1'b0;
+    core_reset_pulse();
+    cycles(4);
+    acq_fault_pkg::rule_on = 1'b1;
+  endtask
+
+  // fault-free run with the engine idle, traffic and records during it
+  task automatic mbist_clean_run(string what, int hidden);
+    logic [31:0] value;
+    acq_fault_pkg::fault_t item;
+    acq_fault_pkg::clear_faults();
+    if (hidden >= 0) begin
+      item = mbist_fault(hidden, 1);
+      acq_fault_pkg::faults.push_back(item);
+      note($sformatf("%s: fault not told to the model, macro %0d %s", what, hidden, acq_fault_pkg::fault_text(item)));
+    end
+    mbist_start(0, what);
+    cycles(200);
+    reg_check(ADDR_ENERGY + $urandom_range(0, 2047));
+    reg_check(ADDR_ID);
+    reg_write(ADDR_THRESHOLD, 32'h0010_0000 + $urandom_range(0, 255));
+    reg_check(ADDR_THRESHOLD);
+    mbist_records(3);
+    mbist_check($sformatf("%s, under way", what));
+    mbist_wait_done(what, value);
+    acq_fault_pkg::clear_faults();
+    if (value[31:1] !== 31'h0000_0001) fail($sformatf("%s: MBIST_STATUS %h, not done alone", what, value));
+    mbist_energy_pattern(40);
+    mbist_write(1'b0);
+    mbist_check($sformatf("%s, cleared", what));
+  endtask
+
+  // bit 0 written low during a run: the run goes on, busy stays high and the results read zero
+  task automatic mbist_cleared_run();
+    logic [31:0] value;
+    acq_fault_pkg::clear_faults();
+    acq_fault_pkg::faults.push_back(mbist_fault(acq_fault_pkg::KEY_CAPTURE + $urandom_range(0, 3), $urandom_range(0, MBIST_VARIANTS - 1)));
+    mbist_start(0, "cleared run");
+    cycles(1500);
+    mbist_write(1'b0);
+    mbist_check("cleared run, bit 0 low");
+    reg_check(ADDR_ENERGY + $urandom_range(0, 2047));
+    mbist_wait_done("cleared run", value);
+    acq_fault_pkg::clear_faults();
+    if (value !== 32'h0) fail($sformatf("cleared run: MBIST_STATUS %h at the end", value));
+    mbist_energy_pattern(24);
+  endtask
+
+  // a rise while busy is refused and leaves the run going
+  task automatic mbist_refused_run();
+    logic [31:0] value;
+    mbist_start(0, "run with a second start");
+    cycles(800);
+    mbist_write(1'b0);
+    mbist_write(1'b1);
+    if (!model.mbist_refused) fail("model took a second start during a run");
+    mbist_check("second start during a run");
+    mbist_wait_done("run with a second start", value);
+    if (value[2] !== 1'b1 || value[0] !== 1'b0 || value[31:16] !== 16'h0) fail($sformatf("run with a second start: MBIST_STATUS %h", value));
+    mbist_write(1'b0);
+    mbist_check("after the refused start");
+  endtask
+
+  // every macro gets each fault variant once, in runs that leave every other macro fault-free
+  task automatic mbist_campaign();
+    logic [31:0] value;
+    logic [acq_fault_pkg::MACROS-1:0] expected;
+    int variant;
+    string what;
+    acq_fault_pkg::fault_t item;
+    for (int run = 0; run < 2 * MBIST_VARIANTS; run++) begin
+      what = $sformatf("fault run %0d", run);
+      acq_fault_pkg::clear_faults();
+      expected = '0;
+      for (int macro = 0; macro < acq_fault_pkg::MACROS; macro++) begin
+        if ((macro + run) % 2 != 0) continue;
+        variant = (run / 2 + macro) % MBIST_VARIANTS;
+        item = mbist_fault(macro, variant);
+        acq_fault_pkg::faults.push_back(item);
+        expected[macro] = 1'b1;
+        if (verbose) note($sformatf("%s: macro %0d %s", what, macro, acq_fault_pkg::fault_text(item)));
+      end
+      mbist_start(expected, what);
+      if (run == 5) begin
+        cycles(1000);
+        ring_reset_pulse();
+        mbist_check($sformatf("%s, after a ring reset", what));
+      end
+      mbist_wait_done(what, value);
+      foreach (acq_fault_pkg::faults[k]) begin
+        mbist_injected++;
+        if (value[MBIST_FAIL_SHIFT + acq_fault_pkg::faults[k].macro] === 1'b1) mbist_detected++;
+        else note($sformatf("%s: macro %0d missed %s", what, acq_fault_pkg::faults[k].macro, acq_fault_pkg::fault_text(acq_fault_pkg::faults[k])));
+      end
+      if (value[3] !== 1'b1) fail($sformatf("%s: failed flag low with fail bits %h", what, value[29:16]));
+      acq_fault_pkg::clear_faults();
+      mbist_write(1'b0);
+      mbist_check($sformatf("%s, cleared", what));
+    end
+    // the last pattern holds the faults' marks
+    energy_known = 1'b0;
+  endtask
+
+  // A locked record taken in idle leaves idle in the next cycle, so a start seen by the core in the record's cycle is
+  // refused. Each attempt offers a record at one cycle of a sweep around the start write, and the outcomes must
+  // switch once from refused and tracking to started with the engine idle.
+  task automatic mbist_boundary_attempt(int offset, output int outcome);
+    longint launch;
+    longint launch_core;
+    longint offer;
+    bit got;
+    logic [7:0] code;
+    logic [31:0] value;
+    logic [31:0] run_status;
+    logic [3:0] seen_status;
+
+    mbist_core_reset();
+    records_unmodelled = 1'b1;
+    status_unchecked = 1'b1;
+    records_held = 0;
+    record_held_cycle = -1;
+    launch = (ring_cycle / PHASE_RING_CYCLES + 1) * PHASE_RING_CYCLES;
+    launch_core = launch / PHASE_RING_CYCLES * PHASE_CORE_CYCLES;
+    offer = launch_core + offset;
+    fork
+      begin
+        while (ring_cycle < launch) @(ring_tick);
+        if (ring_cycle != launch || core_cycle != launch_core)
+          fail($sformatf("start write at ring cycle %0d and core cycle %0d, planned %0d and %0d", ring_cycle, core_cycle, launch, launch_core));
+        ring_access(1'b1, ADDR_MBIST_CTRL, 32'h1, got, code, value);
+        if (!got || code !== RSP_OK) fail($sformatf("start write answered %0d %h", got, code));
+      end
+      begin
+        while (core_cycle < offer - 1) @(core_tick);
+        rec_wait = 0;
+        rec_queue.push_back({32'($urandom), 32'($urandom), 24'($urandom), 7'($urandom), 1'b1});
+        cycles(2);
+        if (record_held_cycle != offer) fail($sformatf("record offered in cycle %0d taken in cycle %0d", offer, record_held_cycle));
+      end
+    join
+    cycles(40);
+    seen_status = status;
+    mbist_read(run_status);
+    if (run_status == MBIST_RUN_BUSY && seen_status == 4'b0000) begin
+      outcome = 1;
+      rec_queue.push_back({32'($urandom), 32'($urandom), 24'($urandom), 7'($urandom), 1'b1});
+      cycles(40);
+      if (records_held != 2) fail($sformatf("offset %0d: record during the run not taken", offset));
+      if (status !== 4'b0000) fail($sformatf("offset %0d: status %b after a record during the run", offset, status));
+      mbist_read(run_status);
+      if (run_status !== MBIST_RUN_BUSY) fail($sformatf("offset %0d: MBIST_STATUS %h after a record during the run", offset, run_status));
+    end else if (run_status == MBIST_RUN_REFUSED && seen_status == 4'b0001) begin
+      outcome = 0;
+    end else begin
+      outcome = -1;
+      fail($sformatf("record %0d cycles after the start write: MBIST_STATUS %h with status %b", offset, run_status, seen_status));
+    end
+    if (verbose) note($sformatf("record at offset %0d: %s", offset, (outcome == 1) ? "run started" : (outcome == 0) ? "start refused" : "neither"));
+    records_unmodelled = 1'b0;
+  endtask
+
+  task automatic mbist_start_boundary(int first, int last);
+    int outcome;
+    int previous;
+    int switches;
+    int started;
+    int refused;
+    int boundary;
+    samples_on = 1'b0;
+    previous = 0;
+    switches = 0;
+    started = 0;
+    refused = 0;
+    boundary = -1;
+    for (int offset = first; offset <= last; offset++) begin
+      mbist_boundary_attempt(offset, outcome);
+      if (outcome < 0) continue;
+      if (outcome == 1) started++;
+      else refused++;
+      if (outcome != previous) begin
+        switches++;
+        boundary = offset;
+      end
+      previous = outcome;
+    end
+    mbist_core_reset();
+    status_unchecked = 1'b0;
+    note($sformatf("start rule: %0d refused with tracking, %0d started with records dropped, first start at offset %0d", refused, started, boundary));
+    if (refused == 0 || started == 0 || switches != 1) fail($sformatf("start rule sweep switched %0d times (%0d refused, %0d started)", switches, refused, started));
+  endtask
+
+  task automatic test_mbist();
+    int hidden;
+    logic [31:0] value;
+    longint first;
+    longint window;
+    hidden = -1;
+    void'($value$plusargs("hidden_fault=%d", hidden));
+    watchdog_us = 4000.0;
+    power_up();
+    mbist_macros_named();
+    reg_check(ADDR_MBIST_CTRL);
+    reg_check(ADDR_MBIST_STATUS);
+    reg_write(ADDR_MBIST_CTRL, 32'h0);
+    reg_check(ADDR_MBIST_STATUS);
+
+    mbist_clean_run("fault-free run", hidden);
+    mbist_cleared_run();
+    mbist_refused_run();
+    mbist_campaign();
+    mbist_start_boundary(20, 110);
+
+    // core reset during a run
+    power_up();
+    mbist_start(0, "run cut by a core reset");
+    cycles(2500);
+    mbist_core_reset();
+    mbist_check("after a core reset during a run");
+    reg_check(ADDR_THRESHOLD);
+
+    // a run, then the function
+    samples_on = 1'b1;
+    mbist_clean_run("run before the function", -1);
+    setup_search(2300, 1, 4, 4, 3);
+    jitter_t = 20;
+    jitter_f = 2000;
+    start_signal(2300);
+    wait_status(4'b1011, 4'b0001, 4 * 2300, "track after the run");
+    cycles(200);
+    mbist_write(1'b1);
+    mbist_check("start while tracking");
+    mbist_write(1'b0);
+    wait_frame(frame_now() + 2);
+    first = frame_now() + 1;
+    window = coast_first_window(first);
+    fade(first, window);
+    wait_status(4'b0100, 4'b0100, 12 * 2300, "window after the run");
+    mbist_write(1'b1);
+    mbist_check("start while searching");
+    mbist_write(1'b0);
+    wait_handoff(int'(window - frame_now()) + 3);
+    wait_replay_idle(40000);
+    read_energy(64);
+    fade_and_reacquire(1, 1);
+
+    $display("FIGURE mbist_detected_pct %0.1f", (mbist_injected > 0) ? 100.0 * real'(mbist_detected) / real'(mbist_injected) : 0.0);
+    note($sformatf("memory test: %0d runs, %0d of %0d injected faults found, done %0d to %0d cycles after the start write",
+                   mbist_runs, mbist_detected, mbist_injected, mbist_shortest, mbist_longest));
+    if (mbist_injected == 0 || mbist_detected != mbist_injected) fail($sformatf("%0d of %0d injected faults found", mbist_detected, mbist_injected));
+    finish_test();
+  endtask
+
+  // one fault-free run for the power check, framed by its start write and the read that sees done
+  task automatic test_mbist_power();
+    logic [31:0] value;
+    watchdog_us = 300.0;
+    power_up();
+    mbist_macros_named();
+    reg_check(ADDR_MBIST_STATUS);
+    acq_fault_pkg::clear_faults();
+
+    $display("FIGURE mbist_run_start_ns %0d", $time);
+    mbist_start(0, "power run");
+    mbist_wait_done("power run", value);
+    $display("FIGURE mbist_run_end_ns %0d", $time);
+    note($sformatf("power run: done seen %0d cycles after the start write", core_cycle - mbist_start_cycle));
+
+    if (value[31:1] !== 31'h0000_0001) fail($sformatf("power run: MBIST_STATUS %h, not done alone", value));
+    mbist_write(1'b0);
+    mbist_check("power run, cleared");
+    finish_test();
+  endtask
+
   initial begin
     for (int k = 0; k < 1024; k++) begin
       cos_table[k] = $cos(2.0 * 3.14159265358979 * real'(k) / 1024.0);
@@ -2553,6 +3007,8 @@
       "records": test_records();
       "random": test_random();
       "late_window": test_late_window();
+      "mbist": test_mbist();
+      "mbist_power": test_mbist_power();
       default: begin
         verdict_given = 1'b1;
         $display("BENCH FAIL: unknown test %s", test_name);
