module hold_share_probe;

  string path;

  // The scope argument is ignored by Verilator, so the tracing_on list of the build picks the traced signals.
  initial begin
    if (!$value$plusargs("hold_share_vcd=%s", path)) begin
      path = "hold_share.vcd";
    end
    $dumpfile(path);
    $dumpvars(0, kennet_dbe);
  end

  final begin
    $display("hold_share_probe finish %.3f ns", $realtime);
  end

endmodule

bind kennet_dbe hold_share_probe u_hold_share_probe ();
