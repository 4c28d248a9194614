// Power-virus bench with the DUT's switching activity written to SAIF over a chosen span.
`timescale 1ns/1ps
module steady_power_tb;

  vcn_tb bench ();

  // ACTIVITY SPAN
  // The dump opens at +saif_from_ns and runs to the bench's own $finish, or
  // to +saif_to_ns, where the run stops so that the file closes there.
  string saif;
  real   from_ns;
  real   to_ns;

  initial begin
    if (!$value$plusargs("saif=%s", saif))
      $fatal(1, "no +saif=FILE given");
    from_ns = 0.0;
    to_ns = -1.0;
    void'($value$plusargs("saif_from_ns=%f", from_ns));
    void'($value$plusargs("saif_to_ns=%f", to_ns));
    if (to_ns >= 0.0 && to_ns <= from_ns)
      $fatal(1, "activity span %0.3f to %0.3f ns is empty", from_ns, to_ns);

    #(from_ns);
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
    $display("ACTIVITY from_ns %0.3f", $realtime);
    if (to_ns >= 0.0) begin
      #(to_ns - from_ns);
      $display("ACTIVITY to_ns %0.3f", $realtime);
      $finish;
    end
  end

  final
    $display("ACTIVITY end_ns %0.3f", $realtime);

endmodule
