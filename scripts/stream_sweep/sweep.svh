  // steady writes, each to a sector of a line of its own, a share of them with all 32 mask bits set, every beat
  // offered a fixed delay after its request's transfer; one line per window of 1,000 cycles
  task automatic sweep_stream(string label, int direct_percent, int timeout, int watermark, int delay, int windows);
    longint ingress_start;
    longint egress_start;
    offer_percent = 100;
    fill_ready_mode = DRIVE_ALWAYS;
    bank_free_mode = DRIVE_ALWAYS;
    return_valid_percent = 100;
    return_delay_min = delay;
    return_delay_max = delay;
    port_mode = PORT_EITHER;
    single_error_percent = 0;
    double_error_percent = 0;
    spurious_percent = 0;
    send_config(1, timeout, watermark);
    wait_xbar_idle();
    merged_feeding = 1;
    fork
      while (merged_feeding) begin
        while (xbar_queue.size() > 4 && merged_feeding) @(negedge clk);
        if (!merged_feeding) break;
        if (chance(direct_percent)) send_write(sector_of(fresh_line(), random_below(4)), 32'hFFFF_FFFF, random_sector());
        else send_write(sector_of(fresh_line(), random_below(4)), partial_mask(), random_sector());
      end
    join_none

    wait_cycles(500);
    for (int window = 0; window < windows; window++) begin
      ingress_start = xbar_transfers;
      egress_start = l2_transfers;
      return_latency_max = 0;
      wait_cycles(1000);
      $display("SWEEP %s window %0d: %0d in %0d out, beats taken up to %0d cycles after their request",
               label, window, xbar_transfers - ingress_start, l2_transfers - egress_start, return_latency_max);
    end
    merged_feeding = 0;
    xbar_queue.delete();
    drain_and_check(label);
  endtask

  // direct share, watermark and beat delay; then long streams at the reset and zero watermarks
  task automatic test_stream_sweep();
    int shares [4] = '{0, 10, 50, 90};
    int watermarks [4] = '{0, 16, 48, 127};
    int delays [5] = '{3, 5, 7, 10, 12};

    // the sweep runs about 300,000 cycles, past the bench's watchdog
    max_cycles = 1000000;
    foreach (shares[s]) foreach (watermarks[w]) foreach (delays[d]) begin
      sweep_stream($sformatf("direct %0d%% watermark %0d delay %0d", shares[s], watermarks[w], delays[d]),
                   shares[s], 1024, watermarks[w], delays[d], 1);
    end
    foreach (shares[s]) if (shares[s] > 0) sweep_stream($sformatf("long, direct %0d%% watermark 0 delay 5", shares[s]), shares[s], 1024, 0, 5, 12);
    foreach (shares[s]) if (shares[s] > 0) sweep_stream($sformatf("long, direct %0d%% watermark 48 delay 5", shares[s]), shares[s], 1024, 48, 5, 12);
  endtask
