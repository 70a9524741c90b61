module power_dump;
  string file;

  initial begin
    if (!$value$plusargs("power_vcd=%s", file)) file = "power.vcd";
    $dumpfile(file);
    $dumpvars(1, `POWER_SCOPE);
  end
endmodule
