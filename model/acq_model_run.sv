module acq_model_run;

  import acq_model_pkg::*;

  acq_model model;
  string case_name;
  int checks;
  int failures;
  int line_number;
  bit vector_mode;
  int vector_i[$];
  int vector_q[$];

  function automatic void check(string what, logic [127:0] got, logic [127:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("line %0d: %s got %h expected %h", line_number, what, got, expected);
    end
  endfunction

  function automatic void fail(string what);
    checks++;
    failures++;
    $display("line %0d: %s", line_number, what);
  endfunction

  function automatic void put_sample(int i, int q);
    if (vector_mode) begin
      vector_i.push_back(i);
      vector_q.push_back(q);
    end else begin
      model.push_sample(8'(i), 8'(q));
    end
  endfunction

  function automatic int event_kind(string name);
    case (name)
      "track": return EV_TRACK;
      "coast": return EV_COAST;
      "lost": return EV_LOST;
      "handoff": return EV_HANDOFF;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] predictor_field(string name);
    case (name)
      "x_p": return model.x_p;
      "x_f": return model.x_f;
      "x_r": return model.x_r;
      "x_t": return model.x_t;
      "p_p": return 32'(model.p_p);
      "p_f": return 32'(model.p_f);
      "p_r": return 32'(model.p_r);
      "p_t": return 32'(model.p_t);
      "frame": return model.frame;
      "count": return 32'(model.snap_count);
      "wr_ptr": return 32'(model.wr_ptr);
      "restore": return 32'(model.restore_slot);
      default: return 32'hxxxx_xxxx;
    endcase
  endfunction

  function automatic logic [31:0] replay_hash(acq_replay_t packet);
    logic [31:0] hash;
    hash = 32'h811C_9DC5;
    foreach (packet.beats[k]) hash = (hash ^ 32'(packet.beats[k])) * 32'h0100_0193;
    return hash;
  endfunction

  task automatic run_line(string line);
    string command;
    string name;
    int count;
    int first;
    int second;
    int third;
    longint unsigned lcg;
    logic [31:0] word;
    logic [31:0] word2;
    logic [31:0] word3;
    logic [31:0] word4;
    logic [95:0] record;
    logic [127:0] data;
    acq_handoff_t handoff;
    acq_event_t item;
    acq_replay_t packet;

    if ($sscanf(line, "%s", command) != 1) return;
    if (command.substr(0, 0) == "#") return;

    case (command)
      "reset": model.reset_core();

      "wr": begin
        void'($sscanf(line, "%s %h %h", command, word, word2));
        model.write_reg(word, word2);
      end

      "s": begin
        void'($sscanf(line, "%s %d %d", command, first, second));
        put_sample(first, second);
      end

      "zero": begin
        void'($sscanf(line, "%s %d", command, count));
        repeat (count) put_sample(0, 0);
      end

      "noise": begin
        void'($sscanf(line, "%s %d %d %d", command, count, first, second));
        lcg = longint'(first);
        repeat (count) begin
          lcg = (lcg * 1103515245 + 12345) & 64'h7FFF_FFFF;
          third = int'((lcg >> 16) % longint'(2 * second + 1)) - second;
          lcg = (lcg * 1103515245 + 12345) & 64'h7FFF_FFFF;
          put_sample(third, int'((lcg >> 16) % longint'(2 * second + 1)) - second);
        end
      end

      "rec": begin
        void'($sscanf(line, "%s %h", command, record));
        model.push_record(record);
      end

      "beat": begin
        void'($sscanf(line, "%s %d", command, count));
        repeat (count) model.replay_beat_accepted();
      end

      "vbegin": begin
        vector_mode = 1;
        vector_i.delete();
        vector_q.delete();
      end

      "vscore": begin
        void'($sscanf(line, "%s %d %d", command, first, second));
        if (vector_i.size() != 383) fail($sformatf("vector holds %0d samples, 383 needed", vector_i.size()));
        else model.score_derotated(first, second, vector_i, vector_q);
        vector_i.delete();
        vector_q.delete();
      end

      "vend": vector_mode = 0;

      "exp_reg": begin
        void'($sscanf(line, "%s %h %h", command, word, word2));
        check($sformatf("register %h", word), 128'(model.read_reg(word)), 128'(word2));
      end

      "exp_fail": begin
        void'($sscanf(line, "%s %h %d", command, word, first));
        check($sformatf("read_fails %h", word), 128'(model.read_fails(word)), 128'(first));
      end

      "exp_status": begin
        void'($sscanf(line, "%s %h", command, word));
        check("status", 128'(model.status()), 128'(word[3:0]));
      end

      "exp_handoff": begin
        void'($sscanf(line, "%s %h %d", command, data, first));
        if (model.handoff_q.size() == 0) fail("no handoff queued");
        else begin
          handoff = model.handoff_q.pop_front();
          check("handoff data", handoff.data, data);
          check("handoff last index", 128'(handoff.last_index_abs), 128'(first));
        end
      end

      "exp_event": begin
        void'($sscanf(line, "%s %s %d", command, name, first));
        if (model.event_q.size() == 0) fail($sformatf("no event queued, %s expected", name));
        else begin
          item = model.event_q.pop_front();
          check("event kind", 128'(item.kind), 128'(event_kind(name)));
          check("event sample", 128'(item.at_sample), 128'(first));
        end
      end

      "exp_replay": begin
        void'($sscanf(line, "%s %d %h", command, count, word));
        if (model.replay_q.size() == 0) fail("no replay queued");
        else begin
          packet = model.replay_q.pop_front();
          check("replay length", 128'(packet.beats.size()), 128'(count));
          check("replay hash", 128'(replay_hash(packet)), 128'(word));
        end
      end

      "exp_pred": begin
        void'($sscanf(line, "%s %s %h", command, name, word));
        check(name, 128'(predictor_field(name)), 128'(word));
      end

      "exp_seed": begin
        void'($sscanf(line, "%s %h %h %h %h", command, word, word2, word3, word4));
        check("seed pending", 128'(model.seed_pending), 128'(1));
        check("seed phase", 128'(model.seed_phase), 128'(word));
        check("seed freq", 128'(model.seed_freq), 128'(word2));
        check("seed rate", 128'(model.seed_rate), 128'(word3));
        check("seed sample", 128'(model.seed_sample), 128'(word4));
      end

      "exp_lane": begin
        void'($sscanf(line, "%s %d %h %d", command, first, word, second));
        check($sformatf("lane %0d maximum", first), 128'(model.lane_max[first]), 128'(word));
        check($sformatf("lane %0d offset", first), 128'(model.lane_offset[first]), 128'(second));
      end

      "exp_trig": begin
        void'($sscanf(line, "%s %d %d %d", command, first, second, third));
        check($sformatf("cos %0d", first), 128'(model.cos_table[first]), 128'(second));
        check($sformatf("sin %0d", first), 128'(model.sin_table[first]), 128'(third));
      end

      "exp_empty": begin
        check("handoffs left", 128'(model.handoff_q.size()), 128'(0));
        check("replays left", 128'(model.replay_q.size()), 128'(0));
        check("events left", 128'(model.event_q.size()), 128'(0));
      end

      default: fail($sformatf("unknown command %s", command));
    endcase
  endtask

  initial begin
    int file;
    string line;

    model = new();
    checks = 0;
    failures = 0;
    line_number = 0;
    vector_mode = 0;

    if (!$value$plusargs("case=%s", case_name)) begin
      $display("FAIL no +case=FILE given");
      $fatal(1);
    end
    file = $fopen(case_name, "r");
    if (file == 0) begin
      $display("FAIL %s cannot be opened", case_name);
      $fatal(1);
    end

    while ($fgets(line, file) != 0) begin
      line_number++;
      run_line(line);
    end
    $fclose(file);

    if (checks == 0) begin
      $display("FAIL %s has no checks", case_name);
      $fatal(1);
    end
    if (failures != 0) begin
      $display("FAIL %s: %0d of %0d checks failed", case_name, failures, checks);
      $fatal(1);
    end
    $display("PASS %s: %0d checks", case_name, checks);
    $finish;
  end

endmodule
