`timescale 1ns/1ps

// 4:0:0 flag at each unit's count load

module iqt_mono_flag_probe;

  localparam int KIND_END = 3;
  localparam int OPCODE_SETTINGS = 1;

  bit flag_at_end [2];
  bit count_due [2];
  int end_cycle [2];
  int load_cycle;
  int last_end_unit;
  int loads;
  int changes;
  int changes_behind_end;
  int closest;
  int errors;

  initial begin
    load_cycle = -1;
    last_end_unit = -1;
    closest = 1 << 30;
  end

  // Sample the design between the edges, as the edge that follows will see it
  always @(negedge iqt_tb.clk) begin
    if (iqt_tb.rst_n !== 1'b1) begin
      count_due[0] = 1'b0;
      count_due[1] = 1'b0;
      last_end_unit = -1;
    end else begin
      watch_edge();
    end
  end

  task automatic watch_edge();
    int unit;
    bit flag;

    // Record the flag in force as a unit-end beat leaves the intake
    flag = iqt_tb.dut.u_intake.picture_monochrome;
    if (iqt_tb.dut.u_intake.beat_taken === 1'b1 && iqt_tb.dut.u_intake.head_kind == KIND_END) begin
      unit = iqt_tb.dut.u_intake.unit_id;
      flag_at_end[unit] = flag;
      count_due[unit] = 1'b1;
      end_cycle[unit] = iqt_tb.cycle + 1;
      last_end_unit = unit;
    end

    // Hold the flag that retire loads with a unit's count to the recorded one
    if (iqt_tb.dut.u_retire.size_pending === 1'b1) begin
      unit = iqt_tb.dut.u_retire.size_unit;
      loads++;
      load_cycle = iqt_tb.cycle + 1;
      if (!count_due[unit]) begin
        $display("mono_flag: FAIL cycle %0d: unit %0d count loaded with no unit-end beat behind it", load_cycle, unit);
        errors++;
      end else if (iqt_tb.dut.u_retire.picture_monochrome !== flag_at_end[unit]) begin
        $display("mono_flag: FAIL cycle %0d: unit %0d count loaded with flag %b, flag was %b at its unit-end beat (cycle %0d)",
                 load_cycle, unit, iqt_tb.dut.u_retire.picture_monochrome, flag_at_end[unit], end_cycle[unit]);
        errors++;
      end
      count_due[unit] = 1'b0;
    end

    // Time each change of the flag against the last unit-end beat and count load
    if (iqt_tb.dut.u_intake.config_go === 1'b1 && !iqt_tb.dut.u_intake.in_packet
        && iqt_tb.dut.u_intake.opcode == OPCODE_SETTINGS && iqt_tb.dut.u_intake.head_data[11] !== flag) begin
      changes++;
      if (last_end_unit >= 0 && count_due[last_end_unit]) begin
        $display("mono_flag: FAIL cycle %0d: bit 11 changes before unit %0d loads its count", iqt_tb.cycle + 1, last_end_unit);
        errors++;
      end else if (last_end_unit >= 0) begin
        changes_behind_end++;
        $display("mono_flag: cycle %0d: bit 11 %s, %0d cycles after unit %0d's unit-end beat, %0d after its count load",
                 iqt_tb.cycle + 1, flag ? "cleared" : "set", iqt_tb.cycle + 1 - end_cycle[last_end_unit], last_end_unit,
                 iqt_tb.cycle + 1 - load_cycle);
        if (iqt_tb.cycle + 1 - load_cycle < closest) closest = iqt_tb.cycle + 1 - load_cycle;
      end
    end

    // Forget the last unit-end beat once any other beat leaves
    if (iqt_tb.dut.u_intake.beat_taken === 1'b1 && iqt_tb.dut.u_intake.head_kind != KIND_END) last_end_unit = -1;
  endtask

  final begin
    $display("mono_flag: %0d count loads checked, %0d changes of bit 11, %0d right behind a unit-end beat, closest %0d cycles after a count load",
             loads, changes, changes_behind_end, closest);
    if (errors == 0 && loads > 0 && changes_behind_end > 0) $display("mono_flag: PASS");
    else $display("mono_flag: FAIL, %0d errors", errors);
  end

endmodule
