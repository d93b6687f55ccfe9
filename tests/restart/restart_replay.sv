module restart_replay;

  import dbe_reference_pkg::*;

  integer file;
  integer status;
  integer failures = 0;
  bit     broken = 0;
  integer segments = 0;
  integer compared = 0;
  integer mismatches = 0;
  integer declared_segments = -1;
  integer declared_outputs = -1;
  integer taps = 0;
  string  path;
  string  word;

  task automatic fail(input string reason);
    failures = failures + 1;
    if (failures <= 20) $display("FAIL %0s", reason);
  endtask

  task automatic unparsed(input string reason);
    broken = 1;
    fail(reason);
  endtask

  // one restart: the model starts from the recorded tables, gain and settings and runs the recorded groups
  task automatic replay_segment();
    integer index;
    integer event_number;
    integer kind;
    integer table_step;
    integer gain_shift;
    integer gain_block;
    integer dl_delay;
    integer mod_latency;
    integer table_adapt;
    integer gain_adapt;
    integer gain;
    integer groups;
    integer outputs;
    integer count;
    integer number;
    integer lane;
    logic [31:0] entry_word;
    logic [15:0] codes [$];
    logic [31:0] phases [$];
    logic [15:0] observed [$];
    logic [15:0] code;
    logic [31:0] phase;
    logic [15:0] value;
    dbe_reference model;

    count = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d", index, event_number, kind, table_step, gain_shift, gain_block,
                    dl_delay, mod_latency, table_adapt, gain_adapt, gain);
    if (count != 11) begin
      unparsed($sformatf("segment %0d: header unparsed", segments));
      return;
    end

    model = new(taps);
    model.configure(table_step, gain_shift, gain_block, dl_delay, mod_latency);
    for (int k = 0; k < 4; k++) begin
      count = $fscanf(file, "%s %d", word, lane);
      if (count != 2 || word != "table" || lane != k) begin
        unparsed($sformatf("segment %0d: table %0d expected, found '%0s'", index, k, word));
        return;
      end
      for (int a = 0; a < 256; a++) begin
        count = $fscanf(file, "%h", entry_word);
        if (count != 1) begin
          unparsed($sformatf("segment %0d: table %0d entry %0d unparsed", index, k, a));
          return;
        end
        model.load_entry(k, a, entry_word);
      end
    end
    model.gain = gain;
    model.gain_known = 1;
    model.set_adapt(0, table_adapt[0], gain_adapt[0]);

    // groups and observed outputs, up to the end line
    forever begin
      count = $fscanf(file, "%s", word);
      if (count != 1) begin
        unparsed($sformatf("segment %0d: the record ends inside the segment", index));
        return;
      end
      if (word == "group") begin
        count = $fscanf(file, "%d %h %h", number, code, phase);
        if (count != 3 || number != codes.size()) begin
          unparsed($sformatf("segment %0d: group line %0d unparsed", index, codes.size()));
          return;
        end
        codes.push_back(code);
        phases.push_back(phase);
      end else if (word == "output") begin
        count = $fscanf(file, "%d %s", number, word);
        if (count != 2 || number != observed.size() || $sscanf(word, "%h", value) != 1 || word.len() != 4) begin
          unparsed($sformatf("segment %0d: output line %0d unparsed ('%0s')", index, observed.size(), word));
          return;
        end
        observed.push_back(value);
      end else if (word == "end") begin
        count = $fscanf(file, "%d %d %d", number, groups, outputs);
        if (count != 3 || number != index || groups != codes.size() || outputs != observed.size()) begin
          unparsed($sformatf("segment %0d: end line does not match the segment", index));
          return;
        end
        break;
      end else begin
        unparsed($sformatf("segment %0d: unexpected '%0s'", index, word));
        return;
      end
    end

    model.release_datapath();
    foreach (codes[n]) model.step(codes[n], phases[n]);

    if (model.outputs.size() < observed.size())
      fail($sformatf("segment %0d (event %0d): %0d outputs observed, the %0d recorded groups give %0d", index, event_number,
                     observed.size(), codes.size(), model.outputs.size()));
    foreach (observed[i]) begin
      if (i >= model.outputs.size()) break;
      compared = compared + 1;
      if (!model.outputs[i].known) begin
        mismatches = mismatches + 1;
        fail($sformatf("segment %0d (event %0d): output %0d (group %0d) is undefined in the model", index, event_number, i,
                       model.outputs[i].group));
      end else if (observed[i] !== 16'(model.outputs[i].value)) begin
        mismatches = mismatches + 1;
        fail($sformatf("segment %0d (event %0d, kind %0d): output %0d (group %0d) is %h, the model gives %h", index, event_number,
                       kind, i, model.outputs[i].group, observed[i], 16'(model.outputs[i].value)));
      end
    end
    segments = segments + 1;
  endtask

  initial begin
    integer count;
    integer seed;
    integer events;
    if (!$value$plusargs("record=%s", path)) path = "restart_record.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %0s", path);
      $display("REPLAY FAIL");
      $finish;
    end

    count = $fscanf(file, "%s", word);
    if (count != 1 || word != "record") fail("the record has no header");
    else begin
      count = $fscanf(file, "%s seed %d events %d taps %d", word, seed, events, taps);
      if (count != 4 || !dbe_halfband_coefficients::legal(taps)) unparsed("the record header is unparsed");
    end

    while (!broken) begin
      count = $fscanf(file, "%s", word);
      if (count != 1) break;
      if (word == "segment") replay_segment();
      else if (word == "records") begin
        count = $fscanf(file, "%d outputs %d", declared_segments, declared_outputs);
        if (count != 2) unparsed("the records line is unparsed");
        break;
      end else unparsed($sformatf("unexpected '%0s'", word));
    end
    $fclose(file);

    if (!broken && declared_segments < 0) fail("the record ends without its records line");
    if (declared_segments >= 0 && declared_segments != segments)
      fail($sformatf("%0d restarts declared, %0d replayed", declared_segments, segments));
    if (declared_outputs >= 0 && declared_outputs != compared)
      fail($sformatf("%0d outputs declared, %0d compared", declared_outputs, compared));
    if (compared == 0) fail("no output was compared");

    $display("outputs compared with the model %0d in %0d restarts (halfband %0d taps), %0d mismatches", compared, segments,
             taps, mismatches);
    if (failures == 0) $display("REPLAY PASS");
    else $display("REPLAY FAIL");
    $finish;
  end

endmodule
