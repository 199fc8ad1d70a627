`timescale 1ns/1ps

module capture_top_tb;

  `include "top_ports.svh"

  always #5 test_clk = !test_clk;
  always #3.92 clk_core = !clk_core;
  always #10 apb_pclk = !apb_pclk;

  int shifts;
  string order [5];
  int chain_in [string];
  int chain_out [string];
  int position [string];
  int chain_length [string];
  bit inverted_in [string];
  bit inverted_out [string];
  bit single_event = 1'b0;
  bit gates_open = 1'b0;
  int failures = 0;
  string gate_roles [] = '{"valid0", "first0", "out0", "valid1", "first1", "out1",
                           "word2", "mark2", "readout2", "word3", "mark3", "readout3"};

  task automatic read_cells();
    string path;
    string word;
    string role;
    int file;
    int in_bit;
    int out_bit;
    int place;
    int length;
    int polarity_in;
    int polarity_out;

    if (!$value$plusargs("cells=%s", path)) begin
      $fatal(1, "capture: +cells=FILE is missing");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "capture: can't read %s", path);
    end
    while ($fscanf(file, "%s", word) == 1) begin
      if (word == "shifts") begin
        void'($fscanf(file, "%d", shifts));
      end else if (word == "order") begin
        for (int event_index = 0; event_index < 5; event_index++) begin
          void'($fscanf(file, "%s", order[event_index]));
        end
      end else if (word == "cell") begin
        void'($fscanf(file, "%s %d %d %d %d %d %d", role, in_bit, out_bit, place, length, polarity_in,
                      polarity_out));
        chain_in[role] = in_bit;
        chain_out[role] = out_bit;
        position[role] = place;
        chain_length[role] = length;
        inverted_in[role] = polarity_in;
        inverted_out[role] = polarity_out;
      end
    end
    $fclose(file);

    if (shifts == 0 || !chain_in.exists("loaded") || !chain_in.exists("bist")) begin
      $fatal(1, "capture: %s lacks the shift count or a register", path);
    end
    for (int branch = 0; branch < 4; branch++) begin
      if (!chain_in.exists($sformatf("source%0d", branch)) || !chain_in.exists($sformatf("sink%0d", branch))) begin
        $fatal(1, "capture: %s lacks the registers of u_branch%0d", path, branch);
      end
    end
    foreach (gate_roles[index]) begin
      if (!chain_in.exists(gate_roles[index])) begin
        $fatal(1, "capture: %s lacks the register %s", path, gate_roles[index]);
      end
    end
  endtask

  // expected values of both models
  function automatic int event_index(string group);
    for (int index = 0; index < 5; index++) begin
      if (order[index] == group) begin
        return index;
      end
    end
    $fatal(1, "capture: group %s is not in the capture order", group);
  endfunction

  function automatic bit sees_new_top(string group);
    if (single_event) begin
      return 1'b0;
    end
    return event_index(group) > event_index("top");
  endfunction

  // capture edges of each group, relative to the top's
  bit capturing = 1'b0;
  realtime edge_time [string];
  int edge_count [string];

  task automatic note_edge(string group);
    if (!capturing) begin
      return;
    end
    edge_time[group] = $realtime;
    edge_count[group] = edge_count.exists(group) ? edge_count[group] + 1 : 1;
  endtask

  always @(posedge dut.\u_clock_core.u_mux .X) note_edge("top");
  always @(posedge dut.u_branch3.clk) note_edge("u_branch3");
  always @(posedge dut.u_branch2.clk) note_edge("u_branch2");
  always @(posedge dut.u_branch1.clk) note_edge("u_branch1");
  always @(posedge dut.u_branch0.clk) note_edge("u_branch0");

  task automatic check_edges();
    realtime previous;
    for (int index = 0; index < 5; index++) begin
      string group = order[index];
      if (!edge_count.exists(group) || edge_count[group] != 1) begin
        $error("capture: %s clocked %0d times in the capture period, once expected", group,
               edge_count.exists(group) ? edge_count[group] : 0);
        failures++;
        continue;
      end
      $display("capture: event %0d, %s at %4.1f ns after the top's edge", index + 1, group,
               edge_time[group] - edge_time["top"]);
      if (index > 0 && edge_time[group] <= previous) begin
        $error("capture: %s clocked before %s", group, order[index - 1]);
        failures++;
      end
      previous = edge_time[group];
    end
  endtask

  function automatic logic unloaded(string role, logic [15:0] strobes []);
    return strobes[chain_length[role] - 1 - position[role]][chain_out[role]] ^ inverted_out[role];
  endfunction

  task automatic compare(string what, logic seen, bit expected, string meaning);
    $display("capture: %s %b, expected %b (%s)", what, seen, expected, meaning);
    if (seen !== expected) begin
      $error("capture: %s is %b, %b expected", what, seen, expected);
      failures++;
    end
  endtask

  initial begin
    logic [15:0] load [];
    logic [15:0] strobes [];
    bit value [string];
    bit source_new;

    read_cells();
    single_event = $test$plusargs("single_event");
    gates_open = $test$plusargs("gates_open");
    if (gates_open) begin
      $display("capture: two shut clock gates forced open by their test enable");
    end
    if (single_event) begin
      $display("capture: checked against one common capture event");
    end

    // top register at 0 with a D input of 1, partition registers at 0
    value["loaded"] = 1'b1;
    value["bist"] = 1'b0;
    for (int branch = 0; branch < 4; branch++) begin
      value[$sformatf("source%0d", branch)] = 1'b0;
      value[$sformatf("sink%0d", branch)] = 1'b0;
    end

    // Clock gates in capture: the top's correlation output of u_branch0 is open on that
    // partition's corr_valid and u_branch1's is shut, and the readout gate of u_branch2 is open on
    // lane 0's word_valid and u_branch3's shut. Each gated register starts at 0 with a D of 1.
    value["valid0"] = 1'b1;
    value["first0"] = 1'b1;
    value["out0"] = 1'b0;
    value["valid1"] = 1'b0;
    value["first1"] = 1'b1;
    value["out1"] = 1'b0;
    value["word2"] = 1'b1;
    value["mark2"] = 1'b1;
    value["readout2"] = 1'b0;
    value["word3"] = 1'b0;
    value["mark3"] = 1'b1;
    value["readout3"] = 1'b0;
    load = new[shifts];
    strobes = new[shifts];
    for (int n = 0; n < shifts; n++) begin
      load[n] = '0;
    end
    foreach (value[role]) begin
      load[shifts - 1 - position[role]][chain_in[role]] = value[role] ^ inverted_in[role];
    end

    test_mode = 1'b1;
    scan_en = 1'b0;
    jtag_tms = 1'b1;
    #0.5;
    rst_core_n = 1'b0;
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (4) @(posedge test_clk);
    @(negedge test_clk);
    rst_core_n = 1'b1;
    apb_presetn = 1'b1;
    jtag_trst_n = 1'b1;

    // load
    @(posedge test_phase);
    #35;
    scan_en = 1'b1;
    for (int n = 0; n < shifts; n++) begin
      @(posedge test_phase);
      #12;
      scan_in = load[n];
    end

    // one capture period, scan_en low from 25 ns after one top edge to 25 ns after the next
    #23;
    scan_en = 1'b0;
    if (gates_open) begin
      force dut.\u_correlation_output1.u_word_gate.u_cell .SCE = 1'b1;
      force dut.u_branch3.\u_readout.u_word_gate.u_cell .SCE = 1'b1;
    end
    capturing = 1'b1;
    @(posedge test_phase);
    #35;
    scan_en = 1'b1;
    capturing = 1'b0;
    if (gates_open) begin
      release dut.\u_correlation_output1.u_word_gate.u_cell .SCE;
      release dut.u_branch3.\u_readout.u_word_gate.u_cell .SCE;
    end
    scan_in = '0;

    // unload
    for (int k = 0; k < shifts; k++) begin
      @(posedge test_phase);
      strobes[k] = scan_out;
    end

    // D of each partition's cfg_loaded port register is cfg_loaded && !(bist_busy && !sts_busy)
    check_edges();
    source_new = value["loaded"] && !value["bist"];
    for (int branch = 0; branch < 4; branch++) begin
      automatic string group = $sformatf("u_branch%0d", branch);
      automatic string source = $sformatf("source%0d", branch);
      automatic string sink = $sformatf("sink%0d", branch);
      compare($sformatf("g_port[%0d].u_port_register.cfg_loaded", branch), unloaded(source, strobes), source_new,
              "its D input");
      compare({group, ".cfg_loaded_q"}, unloaded(sink, strobes),
              sees_new_top(group) ? source_new : value[source],
              sees_new_top(group) ? "the top register's new value" : "the top register's old value");
    end

    // the top's gates take the partitions' shifted state, as the top's event comes first
    compare("u_correlation_output0.out_first", unloaded("out0", strobes), 1'b1, "gate open on u_branch0's corr_valid");
    compare("u_correlation_output1.out_first", unloaded("out1", strobes), 1'b0, "gate shut on u_branch1's corr_valid");
    compare("u_branch2.u_readout.corr_first", unloaded("readout2", strobes), 1'b1, "gate open on lane 0's word_valid");
    compare("u_branch3.u_readout.corr_first", unloaded("readout3", strobes), 1'b0, "gate shut on lane 0's word_valid");

    if (failures == 0) begin
      $display("CAPTURE PASS");
    end else begin
      $display("CAPTURE FAIL: %0d checks", failures);
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "capture: test_phase stopped");
  end

endmodule
