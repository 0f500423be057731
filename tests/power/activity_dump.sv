// -----------------------------------------------------------------------------
// activity_dump.sv
// Switching activity of the block under test
// -----------------------------------------------------------------------------

// Bound into the top-level testbench, which is held and has no dump of its
// own. The simulator's SAIF always spans the whole run from time 0, so a
// later start is corrected afterwards (scripts/saif_window.py).
module activity_dump;

  initial begin
    string file;
    real from_ns;
    if (!$value$plusargs("activity=%s", file)) file = "activity.saif";
    if (!$value$plusargs("activity_from_ns=%f", from_ns)) from_ns = 0.0;
    $dumpfile(file);
    #(from_ns);
    $dumpvars(0, field_regulator_tb.dut);
  end

endmodule

bind field_regulator_tb activity_dump activity_dump ();
