// ============================================================================
// gse_model.sv  Bit-exact reference model of the engine
// ============================================================================

package gse_model_pkg;

  // ==========================================================================
  // Configuration and records
  // ==========================================================================

  typedef struct packed {
    logic        interp;
    logic [18:0] cutoff;
    logic [15:0] scale;
    logic [7:0]  origin_x;
    logic [7:0]  origin_y;
    logic [7:0]  origin_z;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{interp: 1'b0, cutoff: 19'h40000, scale: 16'h1000,
                                         origin_x: 8'd0, origin_y: 8'd0, origin_z: 8'd0};

  typedef struct {
    bit     masked;
    int     bank;
    int     addr;
    longint dx;
    longint dy;
    longint dz;
    longint r2;
    longint t;
    longint weight;
  } point_t;

  function automatic logic [127:0] particle_record(longint x, longint y, longint z, longint charge, longint tag);
    logic [127:0] record;
    record = '0;
    record[23:0]   = x[23:0];
    record[47:24]  = y[23:0];
    record[71:48]  = z[23:0];
    record[95:72]  = charge[23:0];
    record[111:96] = tag[15:0];
    return record;
  endfunction

  function automatic longint record_charge(logic [127:0] record);
    return longint'(signed'(record[95:72]));
  endfunction

  // ==========================================================================
  // Status register
  // ==========================================================================

  localparam logic [3:0] METAL_REVISION = 4'd0;

  function automatic logic [31:0] status_value(bit pending, bit core_reset, bit configured);
    return {24'b0, METAL_REVISION, 1'b0, configured, core_reset, pending};
  endfunction

  // ==========================================================================
  // Weight
  // ==========================================================================

  // E[i] of the exp(-t) table, from the real function
  function automatic longint exp_entry(int index);
    real value;
    value = 65536.0 * $exp(-index / 8.0);
    return longint'($floor(value + 0.5));
  endfunction

  function automatic longint weight_of(longint t);
    longint segment;
    longint fraction;
    longint base;
    longint slope;
    longint raw;
    if (t >= 524288)
      return 0;
    segment  = t >> 13;
    fraction = t & 8191;
    base     = exp_entry(int'(segment));
    slope    = base - exp_entry(int'(segment) + 1);
    raw      = (base * 8192 - slope * fraction + 4096) >>> 13;
    return (raw > 65535) ? 65535 : raw;
  endfunction

  function automatic longint sat32(longint value);
    if (value > 64'sd2147483647)
      return 64'sd2147483647;
    if (value < -64'sd2147483648)
      return -64'sd2147483648;
    return value;
  endfunction

  // ==========================================================================
  // Stencil
  // ==========================================================================

  // Point of sub-cube s held in bank b, for one particle
  function automatic point_t stencil_point(config_t cfg, logic [127:0] record, int s, int b);
    point_t     point;
    longint     coord [3];
    longint     origin [3];
    longint     base;
    longint     frac;
    longint     local_pos;
    longint     k;
    longint     g [3];
    longint     d [3];
    bit         in_grid;

    coord[0]  = record[23:0];
    coord[1]  = record[47:24];
    coord[2]  = record[71:48];
    origin[0] = cfg.origin_x;
    origin[1] = cfg.origin_y;
    origin[2] = cfg.origin_z;

    for (int a = 0; a < 3; a++) begin
      local_pos = coord[a] - origin[a] * 65536;
      base      = (local_pos >>> 16) - 1;
      frac      = local_pos & 65535;
      k         = 2 * ((s >> a) & 1) + (((b >> a) & 1) ^ (base & 1));
      g[a]      = (base + k) & 255;
      d[a]      = (k - 1) * 65536 - frac;
    end

    // Grid points wrap modulo 256, the range of the whole coordinate
    in_grid = (g[0] <= 7) && (g[1] <= 7) && (g[2] <= 15);

    point.bank = b;
    point.addr = in_grid ? int'((((g[2] >> 1) & 7) << 4) | (((g[1] >> 1) & 3) << 2) | ((g[0] >> 1) & 3)) : 0;
    point.dx   = d[0];
    point.dy   = d[1];
    point.dz   = d[2];
    point.r2   = ((d[0] * d[0]) >> 16) + ((d[1] * d[1]) >> 16) + ((d[2] * d[2]) >> 16);
    point.t    = (longint'(cfg.scale) * point.r2) >> 12;

    point.masked = !in_grid || (point.r2 >= longint'(cfg.cutoff));
    point.weight = point.masked ? 0 : weight_of(point.t);
    return point;
  endfunction

  // ==========================================================================
  // Grid
  // ==========================================================================

  class gse_grid_model;

    // A variable bound keeps the stencil loops from being unrolled 64 times
    int          point_count = 64;
    logic [31:0] charge          [8][128];
    logic [31:0] potential       [8][128];
    bit          charge_known    [8][128];
    bit          potential_known [8][128];

    function new();
      forget_charges();
      for (int n = 0; n < 128; n++)
        forget_potentials(n);
    endfunction

    // Words whose content the engine may have left half written
    function void forget_charges();
      for (int b = 0; b < 8; b++)
        for (int n = 0; n < 128; n++) begin
          charge[b][n]       = '0;
          charge_known[b][n] = 0;
        end
    endfunction

    function void forget_potentials(int n);
      for (int b = 0; b < 8; b++) begin
        potential[b][n]       = '0;
        potential_known[b][n] = 0;
      end
    endfunction

    function void clear();
      for (int b = 0; b < 8; b++)
        for (int n = 0; n < 128; n++) begin
          charge[b][n]       = '0;
          charge_known[b][n] = 1;
        end
    endfunction

    function void load_beat(int n, logic [255:0] beat);
      for (int b = 0; b < 8; b++) begin
        potential[b][n]       = beat[32*b +: 32];
        potential_known[b][n] = 1;
      end
    endfunction

    function bit beat_known(int n);
      for (int b = 0; b < 8; b++)
        if (!charge_known[b][n])
          return 0;
      return 1;
    endfunction

    function logic [255:0] unload_beat(int n);
      logic [255:0] beat;
      for (int b = 0; b < 8; b++)
        beat[32*b +: 32] = charge[b][n];
      return beat;
    endfunction

    // Spread addends
    function void spread(config_t cfg, logic [127:0] record);
      point_t point;
      longint q;
      longint addend;
      q = record_charge(record);
      for (int index = 0; index < point_count; index++) begin
        point = stencil_point(cfg, record, index / 8, index % 8);
        if (!point.masked) begin
          addend = (q * point.weight) >>> 8;
          charge[point.bank][point.addr] = charge[point.bank][point.addr] + addend[31:0];
        end
      end
    endfunction

    // Interpolate result record
    function logic [143:0] interpolate(config_t cfg, logic [127:0] record);
      point_t       point;
      longint       q;
      longint       phi;
      longint       sum_e;
      longint       sum_x;
      longint       sum_y;
      longint       sum_z;
      logic [143:0] result;

      q     = record_charge(record);
      sum_e = 0;
      sum_x = 0;
      sum_y = 0;
      sum_z = 0;
      for (int index = 0; index < point_count; index++) begin
        point = stencil_point(cfg, record, index / 8, index % 8);
        if (!point.masked) begin
          phi    = longint'(signed'(potential[point.bank][point.addr]));
          sum_e += (point.weight * phi) >>> 16;
          sum_x += (((point.dx * point.weight) >>> 16) * phi) >>> 16;
          sum_y += (((point.dy * point.weight) >>> 16) * phi) >>> 16;
          sum_z += (((point.dz * point.weight) >>> 16) * phi) >>> 16;
        end
      end

      result[15:0]    = record[111:96];
      result[47:16]   = 32'(sat32((q * sum_e) >>> 16));
      result[79:48]   = 32'(sat32((q * sum_x) >>> 16));
      result[111:80]  = 32'(sat32((q * sum_y) >>> 16));
      result[143:112] = 32'(sat32((q * sum_z) >>> 16));
      return result;
    endfunction

    // Whether every point of the particle that the engine would read is known
    function bit potentials_known(config_t cfg, logic [127:0] record);
      point_t point;
      for (int index = 0; index < point_count; index++) begin
        point = stencil_point(cfg, record, index / 8, index % 8);
        if (!point.masked && !potential_known[point.bank][point.addr])
          return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
