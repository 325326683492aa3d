package chp_ref_pkg;

  localparam int REF_SLOTS = 9;
  localparam int REF_LAGS = 9;
  localparam int REF_TAPS = 8;
  localparam int REF_ENTRIES = 128;
  localparam int REF_WORDS = 512;
  localparam longint E_FLOOR = 64;

  // outcomes of one solve, and the cycles that the solver schedule gives them
  localparam int SOLVE_FULL = 0;
  localparam int SOLVE_STOPPED = 1;
  localparam int SOLVE_DEGENERATE = 2;
  localparam int FULL_SOLVE_CYCLES = 190;
  localparam int DEGENERATE_SOLVE_CYCLES = 6;

  typedef logic [127:0] beat_t;

  // configuration that a snapshot latches at its first beat
  typedef struct {
    int users;
    int mu;
    longint delta;
    bit restart;
  } snap_cfg_t;

  // number notation

  function automatic longint rnd(longint x, int n);
    return (x + (longint'(1) <<< (n - 1))) >>> n;
  endfunction

  function automatic longint sat(longint x, int w);
    longint low;
    longint high;
    low = -(longint'(1) <<< (w - 1));
    high = (longint'(1) <<< (w - 1)) - 1;
    if (x < low) begin
      return low;
    end
    if (x > high) begin
      return high;
    end
    return x;
  endfunction

  function automatic bit fits(longint x, int w);
    return x == sat(x, w);
  endfunction

  function automatic longint sample_i(beat_t word, int c);
    return longint'($signed(word[32 * c +: 16]));
  endfunction

  function automatic longint sample_q(beat_t word, int c);
    return longint'($signed(word[32 * c + 16 +: 16]));
  endfunction

  function automatic beat_t pack_sample(beat_t word, int c, longint i, longint q);
    beat_t result;
    result = word;
    result[32 * c +: 16] = i[15:0];
    result[32 * c + 16 +: 16] = q[15:0];
    return result;
  endfunction

  // register clamps, applied to the field bits

  function automatic int stored_users(logic [31:0] value);
    int field;
    field = int'(value[3:0]);
    if (field == 0) begin
      return 1;
    end
    if (field > 8) begin
      return 8;
    end
    return field;
  endfunction

  function automatic int stored_mu(logic [31:0] value);
    int field;
    field = int'(value[15:0]);
    if (field < 'hC000) begin
      return 'hC000;
    end
    if (field > 'hFF00) begin
      return 'hFF00;
    end
    return field;
  endfunction

  // lag weights c_k = mu^k in Q1.17

  function automatic void lag_weights(int mu, output longint weight[REF_LAGS]);
    longint twice_mu;
    twice_mu = 2 * longint'(mu);
    weight[0] = longint'(1) <<< 17;
    for (int k = 0; k < REF_LAGS - 1; k++) begin
      weight[k + 1] = rnd(weight[k] * twice_mu, 17);
    end
  endfunction

  // tap scales v_k = mu^-k in Q4.14

  function automatic void tap_scales(int mu, output longint scale[REF_TAPS + 1]);
    longint inverse;
    inverse = (longint'(1) <<< 33) / (2 * longint'(mu));
    scale[0] = longint'(1) <<< 14;
    for (int k = 0; k < REF_TAPS; k++) begin
      scale[k + 1] = rnd(scale[k] * inverse, 16);
    end
  endfunction

  // leading one of a positive value
  function automatic int leading_one(longint value);
    int position;
    position = 0;
    for (int b = 0; b < 63; b++) begin
      if (value[b]) begin
        position = b;
      end
    end
    return position;
  endfunction

  function automatic longint normalize(longint value, int shift);
    if (shift >= 0) begin
      return value <<< shift;
    end
    return value >>> (-shift);
  endfunction

  // one order-8 solve
  function automatic int solve_entry(longint corr_i[REF_LAGS], longint corr_q[REF_LAGS], longint delta,
                                     output longint tap_i[REF_TAPS + 1], output longint tap_q[REF_TAPS + 1]);
    longint power;
    int shift;
    longint rho_i[REF_LAGS];
    longint rho_q[REF_LAGS];
    longint error;
    longint num_i;
    longint num_q;
    longint n_i;
    longint n_q;
    longint scaled;
    longint quotient;
    longint k_i;
    longint k_q;
    longint error_new;
    longint next_i[REF_TAPS + 1];
    longint next_q[REF_TAPS + 1];
    int z;

    for (int k = 0; k <= REF_TAPS; k++) begin
      tap_i[k] = 0;
      tap_q[k] = 0;
    end

    power = corr_i[0] + delta;
    if (power <= 0) begin
      return SOLVE_DEGENERATE;
    end

    // normalization
    shift = 16 - leading_one(power);
    rho_i[0] = normalize(power, shift);
    rho_q[0] = 0;
    for (int k = 1; k < REF_LAGS; k++) begin
      rho_i[k] = sat(normalize(corr_i[k], shift), 18);
      rho_q[k] = sat(normalize(corr_q[k], shift), 18);
    end

    // recursion
    error = rho_i[0];
    for (int m = 1; m <= REF_TAPS; m++) begin
      num_i = rho_i[m] <<< 13;
      num_q = rho_q[m] <<< 13;
      for (int i = 1; i < m; i++) begin
        num_i -= tap_i[i] * rho_i[m - i] - tap_q[i] * rho_q[m - i];
        num_q -= tap_i[i] * rho_q[m - i] + tap_q[i] * rho_i[m - i];
      end
      n_i = sat(rnd(num_i, 13), 18);
      n_q = sat(rnd(num_q, 13), 18);

      z = 0;
      scaled = error;
      while (scaled < (longint'(1) <<< 16)) begin
        scaled = scaled <<< 1;
        z++;
      end
      quotient = (longint'(1) <<< 33) / scaled;

      k_i = sat(rnd(n_i * quotient, 16 - z), 18);
      k_q = sat(rnd(n_q * quotient, 16 - z), 18);
      if (k_i < -((longint'(1) <<< 17) - 1)) begin
        k_i = -((longint'(1) <<< 17) - 1);
      end
      if (k_q < -((longint'(1) <<< 17) - 1)) begin
        k_q = -((longint'(1) <<< 17) - 1);
      end

      error_new = error - rnd(k_i * n_i + k_q * n_q, 17);
      if (error_new < E_FLOOR) begin
        return SOLVE_STOPPED;
      end

      for (int i = 1; i < m; i++) begin
        next_i[i] = sat(tap_i[i] - rnd(k_i * tap_i[m - i] + k_q * tap_q[m - i], 17), 18);
        next_q[i] = sat(tap_q[i] - rnd(k_q * tap_i[m - i] - k_i * tap_q[m - i], 17), 18);
      end
      for (int i = 1; i < m; i++) begin
        tap_i[i] = next_i[i];
        tap_q[i] = next_q[i];
      end
      tap_i[m] = rnd(k_i, 4);
      tap_q[m] = rnd(k_q, 4);
      error = error_new;
    end
    return SOLVE_FULL;
  endfunction

  // the block as seen from its ports, one kept snapshot at a time
  class chp_ref;

    beat_t slot_word[REF_SLOTS][REF_WORDS];
    int head;
    logic [REF_SLOTS-1:0] mask;
    int last_users;
    bit after_reset;
    bit restart_pending;
    bit dropped_since_kept;

    longint corr_i[REF_ENTRIES][REF_LAGS];
    longint corr_q[REF_ENTRIES][REF_LAGS];
    longint weight_i[REF_ENTRIES][REF_TAPS + 1];
    longint weight_q[REF_ENTRIES][REF_TAPS + 1];

    int snapshots;
    int dropped;
    int corr_saturations;
    int solver_stops;
    int solves;
    int outcomes[3];

    // the last prediction
    beat_t prediction[$];
    bit last_fresh;
    logic [REF_SLOTS-1:0] last_mask;

    function new();
      head = 0;
      core_reset();
    endfunction

    function void core_reset();
      mask = '0;
      last_users = 0;
      after_reset = 1;
      restart_pending = 0;
      dropped_since_kept = 0;
      snapshots = 0;
      dropped = 0;
      corr_saturations = 0;
      solver_stops = 0;
      solves = 0;
      outcomes = '{0, 0, 0};
    endfunction

    // SOLVE_CYCLES as far as the schedule fixes it: the longest solve, or -1 where only stopped ones decide it
    function int longest_solve();
      if (outcomes[SOLVE_FULL] > 0) begin
        return FULL_SOLVE_CYCLES;
      end
      if (outcomes[SOLVE_STOPPED] > 0) begin
        return -1;
      end
      if (outcomes[SOLVE_DEGENERATE] > 0) begin
        return DEGENERATE_SOLVE_CYCLES;
      end
      return 0;
    endfunction

    function void request_restart();
      restart_pending = 1;
    endfunction

    function int ingest_slot();
      return (head + 1) % REF_SLOTS;
    endfunction

    // a closed snapshot, the beats up to and including the first tlast; returns 1 when kept
    function bit ingest(beat_t beats[$], snap_cfg_t cfg);
      int slot;
      bit fresh;
      slot = ingest_slot();
      for (int b = 0; b < beats.size() && b < 64 * cfg.users; b++) begin
        slot_word[slot][b] = beats[b];
      end
      if (beats.size() != 64 * cfg.users) begin
        dropped++;
        dropped_since_kept = 1;
        return 0;
      end

      fresh = after_reset || cfg.restart || cfg.users != last_users || dropped_since_kept;
      if (fresh) begin
        mask = '0;
      end
      mask[slot] = 1'b1;
      head = slot;
      last_users = cfg.users;
      after_reset = 0;
      if (cfg.restart) begin
        restart_pending = 0;
      end
      dropped_since_kept = 0;
      snapshots++;
      last_fresh = fresh;
      last_mask = mask;

      absorb(slot, mask, cfg, fresh);
      solve_taps(cfg);
      predict(slot, mask, cfg);
      return 1;
    endfunction

    function void absorb(int base, logic [REF_SLOTS-1:0] valid, snap_cfg_t cfg, bit fresh);
      longint weight[REF_LAGS];
      longint lambda;
      longint sum_i;
      longint sum_q;
      longint x_i;
      longint x_q;
      longint y_i;
      longint y_q;
      longint next_i[REF_LAGS];
      longint next_q[REF_LAGS];
      longint stored_i;
      longint stored_q;
      bit overflow;
      int other;
      int word;
      beat_t x_word;
      beat_t y_word;

      lag_weights(cfg.mu, weight);
      lambda = weight[2];
      for (int entry = 0; entry < 16 * cfg.users; entry++) begin
        overflow = 0;
        for (int k = 0; k < REF_LAGS; k++) begin
          other = (base - k + REF_SLOTS) % REF_SLOTS;
          sum_i = 0;
          sum_q = 0;
          for (int a = 0; a < 16; a++) begin
            word = 64 * (entry / 16) + 4 * (entry % 16) + a / 4;
            x_word = slot_word[base][word];
            y_word = valid[other] ? slot_word[other][word] : '0;
            x_i = sample_i(x_word, a % 4);
            x_q = sample_q(x_word, a % 4);
            y_i = sample_i(y_word, a % 4);
            y_q = sample_q(y_word, a % 4);
            sum_i += x_i * y_i + x_q * y_q;
            sum_q += x_q * y_i - x_i * y_q;
          end
          stored_i = fresh ? 0 : corr_i[entry][k];
          stored_q = fresh ? 0 : corr_q[entry][k];
          next_i[k] = rnd(lambda * stored_i, 17) + rnd(weight[k] * rnd(sum_i, 17), 17);
          next_q[k] = rnd(lambda * stored_q, 17) + rnd(weight[k] * rnd(sum_q, 17), 17);
          if (!fits(next_i[k], 24) || !fits(next_q[k], 24)) begin
            overflow = 1;
          end
        end
        if (overflow) begin
          corr_saturations++;
          for (int k = 0; k < REF_LAGS; k++) begin
            next_i[k] = sat(next_i[k] >>> 1, 24);
            next_q[k] = sat(next_q[k] >>> 1, 24);
          end
        end
        for (int k = 0; k < REF_LAGS; k++) begin
          corr_i[entry][k] = next_i[k];
          corr_q[entry][k] = next_q[k];
        end
      end
    endfunction

    function void solve_taps(snap_cfg_t cfg);
      int outcome;
      longint scale[REF_TAPS + 1];
      longint tap_i[REF_TAPS + 1];
      longint tap_q[REF_TAPS + 1];
      longint lags_i[REF_LAGS];
      longint lags_q[REF_LAGS];

      tap_scales(cfg.mu, scale);
      for (int entry = 0; entry < 16 * cfg.users; entry++) begin
        for (int k = 0; k < REF_LAGS; k++) begin
          lags_i[k] = corr_i[entry][k];
          lags_q[k] = corr_q[entry][k];
        end
        outcome = solve_entry(lags_i, lags_q, cfg.delta, tap_i, tap_q);
        if (outcome != SOLVE_FULL) begin
          solver_stops++;
        end
        outcomes[outcome]++;
        solves++;
        for (int k = 1; k <= REF_TAPS; k++) begin
          weight_i[entry][k] = sat(rnd(tap_i[k] * scale[k], 15), 18);
          weight_q[entry][k] = sat(rnd(tap_q[k] * scale[k], 15), 18);
        end
      end
    endfunction

    function void predict(int base, logic [REF_SLOTS-1:0] valid, snap_cfg_t cfg);
      longint sum_i;
      longint sum_q;
      longint y_i;
      longint y_q;
      longint w_i;
      longint w_q;
      int entry;
      int other;
      beat_t y_word;
      beat_t out;

      prediction.delete();
      for (int word = 0; word < 64 * cfg.users; word++) begin
        entry = 16 * (word / 64) + (word / 4) % 16;
        out = '0;
        for (int c = 0; c < 4; c++) begin
          sum_i = 0;
          sum_q = 0;
          for (int k = 1; k <= REF_TAPS; k++) begin
            other = (base - k + 1 + REF_SLOTS) % REF_SLOTS;
            y_word = valid[other] ? slot_word[other][word] : '0;
            y_i = sample_i(y_word, c);
            y_q = sample_q(y_word, c);
            w_i = weight_i[entry][k];
            w_q = weight_q[entry][k];
            sum_i += w_i * y_i - w_q * y_q;
            sum_q += w_i * y_q + w_q * y_i;
          end
          out = pack_sample(out, c, sat(rnd(sum_i, 12), 16), sat(rnd(sum_q, 12), 16));
        end
        prediction.push_back(out);
      end
    endfunction

  endclass

  // reproducible source of test data
  class data_source;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function beat_t random_beat();
      return {next(), next()};
    endfunction

  endclass

  // a channel of two Doppler paths and a little noise, per user, subband and antenna
  class fading_channel;

    real phase[8][16][16][2];
    real rate[8][2];
    real gain[2];
    int noise;
    data_source source;

    function new(data_source from, real amplitude, int noise_lsb);
      source = from;
      gain[0] = amplitude;
      gain[1] = amplitude * 0.45;
      noise = noise_lsb;
      for (int u = 0; u < 8; u++) begin
        for (int p = 0; p < 2; p++) begin
          rate[u][p] = 0.02 + 0.12 * real'(source.below(1000)) / 1000.0;
        end
        for (int s = 0; s < 16; s++) begin
          for (int a = 0; a < 16; a++) begin
            for (int p = 0; p < 2; p++) begin
              phase[u][s][a][p] = 6.283185307 * real'(source.below(4096)) / 4096.0;
            end
          end
        end
      end
    endfunction

    function int quantize(real value);
      int level;
      level = $rtoi(value + ((value >= 0.0) ? 0.5 : -0.5));
      if (noise > 0) begin
        level += source.between(-noise, noise);
      end
      if (level > 32767) begin
        level = 32767;
      end
      if (level < -32768) begin
        level = -32768;
      end
      return level;
    endfunction

    function beat_t beat(int snapshot, int word);
      beat_t result;
      int u;
      int s;
      int a;
      real re;
      real im;
      real angle;
      u = word / 64;
      s = (word / 4) % 16;
      result = '0;
      for (int c = 0; c < 4; c++) begin
        a = 4 * (word % 4) + c;
        re = 0.0;
        im = 0.0;
        for (int p = 0; p < 2; p++) begin
          angle = phase[u][s][a][p] + 6.283185307 * rate[u][p] * real'(snapshot);
          re += gain[p] * $cos(angle);
          im += gain[p] * $sin(angle);
        end
        result = pack_sample(result, c, longint'(quantize(re)), longint'(quantize(im)));
      end
      return result;
    endfunction

  endclass

endpackage
