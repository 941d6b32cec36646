`timescale 1ns/1ps

// three loads of one net, the first behind a net of its own as the pattern
// bench's netlist copy gives a faulted input pin
module pin_force_cells (
  input  logic source,
  output logic tapped_out,
  output logic other_out,
  output logic port_out
);

  wire shared;
  wire fault_tap_0;
  assign fault_tap_0 = shared;

  BUFx2_ASAP7_75t_L u_driver (.A(source), .Y(shared));
  INVx1_ASAP7_75t_L u_tapped (.A(fault_tap_0), .Y(tapped_out));
  INVx1_ASAP7_75t_L u_other (.A(shared), .Y(other_out));
  INVx1_ASAP7_75t_L u_port (.A(shared), .Y(port_out));

endmodule

module pin_force_tb;

  logic source;
  logic tapped_out;
  logic other_out;
  logic port_out;
  logic stuck;
  bit on_port;
  int errors;

  pin_force_cells cells (.*);

  task automatic expect_inputs(string step, logic tapped, logic other, logic port);
    if (tapped_out !== !tapped || other_out !== !other || port_out !== !port) begin
      errors++;
      $error("%s: u_tapped, u_other and u_port see %b %b %b, expected %b %b %b", step, !tapped_out, !other_out,
             !port_out, tapped, other, port);
    end
  endtask

  // A stuck-at fault on one input pin must reach that cell alone. The bench
  // forces the pin's own net (u_tapped). With +on_port the fault is forced
  // on u_port's input port instead, which fails where the simulator joins a
  // port to its net.
  initial begin
    on_port = $test$plusargs("on_port");
    for (int value = 0; value < 2; value++) begin
      source = value[0];
      stuck = !value[0];
      #1;
      expect_inputs($sformatf("net at %0d", value), source, source, source);

      if (on_port) begin
        force cells.u_port.A = stuck;
        #1;
        expect_inputs($sformatf("u_port.A forced to %0d", stuck), source, source, stuck);
        release cells.u_port.A;
      end else begin
        force cells.fault_tap_0 = stuck;
        #1;
        expect_inputs($sformatf("u_tapped's net forced to %0d", stuck), stuck, source, source);
        release cells.fault_tap_0;
      end
      #1;
      expect_inputs($sformatf("released at %0d", value), source, source, source);
    end
    if (errors != 0) $fatal(1, "PIN_FORCE FAIL: %0d errors", errors);
    $display("PIN_FORCE PASS");
    $finish;
  end

endmodule
