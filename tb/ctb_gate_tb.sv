// Mridangam-CTB root clock gate check

`timescale 1ns/1ps

module ctb_gate_tb;

  ctb_tb bench ();

  localparam int GATES = 32;

  wire [GATES-1:0] gate_clock;
  string gate_name [GATES];
  bit on_write [GATES];

  // root clock gates, each a ctb_clock_gate under dut
`define CTB_GATE(index, path) \
  assign gate_clock[index] = bench.dut.path.gated_clk; \
  initial gate_name[index] = `"path`";

  // gates that open for register accesses only, not for traffic
`define CTB_WRITE_GATE(index, path) \
  `CTB_GATE(index, path) \
  initial on_write[index] = 1'b1;

`define CTB_PORT_GATES(base, port) \
  `CTB_GATE(base + 0, port.u_rx_gate) \
  `CTB_GATE(base + 1, port.u_packet_fifo.u_pointer_gate) \
  `CTB_GATE(base + 2, port.u_port_reader.u_reader_gate) \
  `CTB_GATE(base + 3, port.u_port_stats.u_stats_gate) \
  `CTB_GATE(base + 4, port.u_port_stats.u_read_gate)

  `CTB_PORT_GATES(0, u_port0)
  `CTB_PORT_GATES(5, u_port1)
  `CTB_PORT_GATES(10, u_port2)
  `CTB_PORT_GATES(15, u_port3)
  `CTB_GATE(20, u_clock_reset.u_datapath_gate)
  `CTB_GATE(21, u_clock_reset.u_read_gate)
  `CTB_GATE(22, u_frame_tracker.u_timing_gate)
  `CTB_GATE(23, u_clock_reset.u_bank_gate)
  `CTB_WRITE_GATE(24, gen_config[0].u_config_gate)
  `CTB_WRITE_GATE(25, gen_config[1].u_config_gate)
  `CTB_WRITE_GATE(26, gen_config[2].u_config_gate)
  `CTB_WRITE_GATE(27, gen_config[3].u_config_gate)
  `CTB_WRITE_GATE(28, gen_stat[0].u_stat_gate)
  `CTB_WRITE_GATE(29, gen_stat[1].u_stat_gate)
  `CTB_WRITE_GATE(30, gen_stat[2].u_stat_gate)
  `CTB_WRITE_GATE(31, gen_stat[3].u_stat_gate)

`undef CTB_PORT_GATES
`undef CTB_WRITE_GATE
`undef CTB_GATE

  // count rising edges of each gated clock
  int unsigned edges [GATES];
  int unsigned start [GATES];
  int windows = 0;

  for (genvar g = 0; g < GATES; g++) begin : g_count
    initial edges[g] = 0;
    always @(posedge gate_clock[g]) begin
      edges[g] = edges[g] + 1;
    end
  end

  task automatic take_start();
    for (int g = 0; g < GATES; g++) begin
      start[g] = edges[g];
    end
  endtask

  // an idle window must pass no edge on any gate
  always @(posedge bench.gates_idle) begin
    take_start();
  end

  always @(negedge bench.gates_idle) begin
    int open;
    open = 0;
    for (int g = 0; g < GATES; g++) begin
      if (edges[g] != start[g]) begin
        open++;
        bench.fail($sformatf("clock gate %s passed %0d edges while idle", gate_name[g], edges[g] - start[g]));
      end
    end
    $display("gates: %0d of %0d root clock gates closed over the idle window", GATES - open, GATES);
    windows++;
  end

  // a traffic window must pass edges on every gate
  always @(posedge bench.gates_busy) begin
    take_start();
  end

  always @(negedge bench.gates_busy) begin
    int shut;
    shut = 0;
    for (int g = 0; g < GATES; g++) begin
      if (on_write[g] && edges[g] == 0) begin
        shut++;
        bench.fail($sformatf("clock gate %s passed no edge for the register accesses", gate_name[g]));
      end else if (!on_write[g] && edges[g] == start[g]) begin
        shut++;
        bench.fail($sformatf("clock gate %s passed no edge under traffic", gate_name[g]));
      end
    end
    $display("gates: %0d of %0d root clock gates opened under traffic or for register accesses", GATES - shut, GATES);
    windows++;
  end

  // the runs of this bench must reach their window
  final begin
    if (windows == 0) begin
      $error("gates: test %s opened no clock-gate window", bench.test_name);
    end
  end

endmodule
