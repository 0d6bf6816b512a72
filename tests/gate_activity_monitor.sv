package gate_activity;
  localparam int PADS = 4;
  localparam int ENTRIES = 2;
  localparam int LANES = 4;

  // edges counted by the monitors, compared by the testbench half a cycle later
  int unsigned entry_pulses[PADS][ENTRIES] = '{default: '{default: 0}};
  int unsigned tail_pulses[PADS][ENTRIES] = '{default: '{default: 0}};
  int unsigned read_pulses[LANES][2] = '{default: '{default: 0}};
  int unsigned macro_reads[LANES][2] = '{default: '{default: 0}};
  int unsigned entry_gates[PADS][ENTRIES] = '{default: '{default: 0}};
  int unsigned tail_gates[PADS][ENTRIES] = '{default: '{default: 0}};
  int unsigned read_gates[LANES][2] = '{default: '{default: 0}};
  int unsigned macros[LANES][2] = '{default: '{default: 0}};
  bit tail_named[PADS] = '{default: 1};
  int unsigned gates = 0;
  int unsigned closed_pulses = 0;
  string closed_gate = "";
  bit armed = 0;

  // The names are searched as text, because the RTL and the flat netlist of the mutant
  // runs spell the same hierarchy differently (generate scopes or escaped names).
  function automatic int find(string name, string key);
    for (int i = 0; i + key.len() <= name.len(); i++) begin
      if (name.substr(i, i + key.len() - 1) == key) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int index_after(string name, string key);
    int at;
    at = find(name, key);
    if (at < 0 || at + key.len() >= name.len()) begin
      return -1;
    end
    return name.getc(at + key.len()) - "0";
  endfunction
endpackage

module gate_monitor (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  typedef enum int {OTHER, ENTRY, TAIL, READ} kind_t;

  kind_t kind;
  int    first;
  int    second;
  string name;
  logic  open;

  initial begin
    name = $sformatf("%m");
    kind = OTHER;
    first = -1;
    second = -1;
    if (gate_activity::find(name, "u_tracked_list") >= 0) begin
      first = gate_activity::index_after(name, "g_pad[");
      second = gate_activity::index_after(name, "g_entry[");
      kind = gate_activity::find(name, "u_tail_clock_gate") >= 0 ? TAIL : ENTRY;
    end else if (gate_activity::find(name, "g_pad[") >= 0 && gate_activity::find(name, "__Vhsh") >= 0) begin
      // The simulator shortens the long escaped names of the tail gates in the flat netlist,
      // so their entries are numbered here in order and the testbench pairs them with its own.
      first = gate_activity::index_after(name, "g_pad[");
      kind = TAIL;
      if (first >= 0 && first < 4) begin
        second = gate_activity::tail_gates[first][0] == 0 ? 0 : 1;
        gate_activity::tail_named[first] = 0;
      end
    end else if (gate_activity::find(name, "u_read_clock_gate") >= 0) begin
      first = gate_activity::index_after(name, "g_lane[");
      second = gate_activity::index_after(name, "g_memory[");
      kind = READ;
    end
    gate_activity::gates++;
    if (kind != OTHER && (first < 0 || first >= 4 || second < 0 || second >= 2)) begin
      $display("BENCH FAIL cannot place the clock gate %s", name);
      $error("unplaced clock gate");
      kind = OTHER;
    end
    case (kind)
      ENTRY: gate_activity::entry_gates[first][second]++;
      TAIL: gate_activity::tail_gates[first][second]++;
      READ: gate_activity::read_gates[first][second]++;
      default: ;
    endcase
  end

  // copy of the gate's latch
  always_latch begin
    if (!clk) begin
      open = enable;
    end
  end

  always @(posedge gated_clk) begin
    if (gate_activity::armed && open !== 1'b1) begin
      gate_activity::closed_pulses++;
      if (gate_activity::closed_gate == "") begin
        gate_activity::closed_gate = name;
      end
    end
    case (kind)
      ENTRY: gate_activity::entry_pulses[first][second]++;
      TAIL: gate_activity::tail_pulses[first][second]++;
      READ: gate_activity::read_pulses[first][second]++;
      default: ;
    endcase
  end

endmodule

module macro_monitor (
  input logic clk,
  input logic enable,
  input logic write,
  input logic read
);

  int    lane;
  int    memory;
  string name;
  logic  request;

  initial begin
    name = $sformatf("%m");
    lane = gate_activity::index_after(name, "bank_a");
    memory = 0;
    if (lane < 0) begin
      lane = gate_activity::index_after(name, "bank_b");
      memory = 1;
    end
    if (lane < 0 || lane >= 4) begin
      $display("BENCH FAIL cannot place the macro %s", name);
      $error("unplaced macro");
    end else begin
      gate_activity::macros[lane][memory]++;
    end
  end

  always_latch begin
    if (!clk) begin
      request = enable && read && !write;
    end
  end

  always @(posedge clk) begin
    if (request === 1'b1 && lane >= 0 && lane < 4) begin
      gate_activity::macro_reads[lane][memory]++;
    end
  end

endmodule

bind sg13g2_slgcp_1 gate_monitor u_gate_monitor (
  .clk       (CLK),
  .enable    (GATE),
  .gated_clk (GCLK)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_monitor u_macro_monitor (
  .clk    (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN)
);
