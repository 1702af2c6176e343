// Receive reset wait proof

module reset_wait_proof #(
  parameter MIN_RX_EDGES = 8
) (
  input logic core_toggle,
  input logic rx_toggle,
  input logic rx_rst_n_next,
  input logic core_rst_n,
  input logic rx_write_enable,
  input logic rx_descriptor_write,
  input logic rx_commit,
  input logic core_release,
  input logic core_read_enable
);

  // Clocks and receive reset

  (* gclk *) wire global_clock;

  logic       core_clk = 1'b0;
  logic       rx_clk = 1'b0;
  logic       rx_rst_n = 1'b0;
  logic [1:0] core_edges = 2'd0;
  logic [3:0] reset_edges = 4'd0;
  logic       released = 1'b0;

  wire core_rise = core_toggle && !core_clk;
  wire rx_rise = rx_toggle && !rx_clk;

  // step the clocks and the reset
  always_ff @(posedge global_clock) begin
    core_clk <= core_clk ^ core_toggle;
    rx_clk <= rx_clk ^ rx_toggle;
    rx_rst_n <= rx_rst_n_next;
  end

  // count core edges since the last rx edge
  always_ff @(posedge global_clock) begin
    if (rx_rise) begin
      core_edges <= 2'd0;
    end else if (core_rise && core_edges != 2'd3) begin
      core_edges <= core_edges + 2'd1;
    end
  end

  // count rx edges inside the reset
  always_ff @(posedge global_clock) begin
    if (rx_rst_n) begin
      reset_edges <= 4'd0;
    end else if (rx_rise && reset_edges != 4'd15) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  // note the first release
  always_ff @(posedge global_clock) begin
    if (!rx_rst_n && rx_rst_n_next) begin
      released <= 1'b1;
    end
  end

  // Legal input
  //
  // Both clocks may have an edge in one solver step, and each side then
  // samples the other's flops as they were before it. The reset changes only
  // in a step without an edge, before or after the edges near it. A 1.0 GHz
  // core_clk has at least two rising edges in each period of the 390.625 MHz
  // rx_clk, an edge in the same step counting to the period that it ends, so
  // rx_clk never runs while core_clk stands. Either clock may stop otherwise,
  // and the run starts in a receive reset with every design flop free.
  always_comb begin
    assume ((rx_rst_n_next == rx_rst_n) || (!core_toggle && !rx_toggle));
    if (rx_rise) begin
      assume ((3'(core_edges) + 3'(core_rise)) >= 3'd2);
    end
    if (!rx_rst_n && rx_rst_n_next) begin
      assume (reset_edges >= MIN_RX_EDGES);
    end
  end

  // Partition reset path

  logic core_reset_n;
  logic rx_reset_n;

  // register the core reset at the boundary
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  ctb_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (rx_reset_n)
  );

  // Design under proof
  //
  // The gated receive clock feeds only the write pointer, descriptors and
  // SRAM writes, none of which reaches the hold, so rx_clk stands in for it.

  logic rx_fifo_reset;
  logic rx_front_hold;

  packet_fifo dut (
    .scan_enable          (1'b0),
    .scan_mode            (1'b0),
    .rx_clk               (rx_clk),
    .rx_gated_clk         (rx_clk),
    .rx_reset_n           (rx_reset_n),
    .rx_fifo_reset        (rx_fifo_reset),
    .rx_front_hold        (rx_front_hold),
    .rx_full              (),
    .rx_write_enable      (rx_write_enable),
    .rx_write_beat        (3'd0),
    .rx_write_data        ('0),
    .rx_descriptor_write  (rx_descriptor_write),
    .rx_descriptor        ('0),
    .rx_commit            (rx_commit),
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .core_fifo_reset      (),
    .core_flush_request   (),
    .core_written         (),
    .core_released        (),
    .core_release         (core_release),
    .core_descriptor_slot (3'd0),
    .core_descriptor      (),
    .core_read_enable     (core_read_enable),
    .core_read_address    (6'd0),
    .core_read_data       ()
  );

  // Checks
  //
  // The receive front ignores the MAC while !rx_reset_n || rx_front_hold.
  // With rx_front_hold equal to rx_fifo_reset whenever rx_reset_n is high,
  // the wait flag never changes what the port receives.
  always_comb begin
    if (rx_reset_n) begin
      assert (rx_front_hold == rx_fifo_reset);
    end
  end

  // Covers
  //
  // The first asks for a second receive reset, since every flop, the wait
  // flag included, is free in the first.
  always_comb begin
    cover (released && !rx_reset_n && rx_front_hold && !rx_fifo_reset);
    cover (released && rx_reset_n && rx_front_hold);
    cover (released && rx_reset_n && !rx_front_hold);
  end

endmodule
