// ==========================================================================
// evp_model.sv : bit-exact reference model of the event processor
// ==========================================================================

package evp_model_pkg;

  // ------------------------------------------------------------------------
  // Intermediate results of one event
  // ------------------------------------------------------------------------

  typedef struct {
    longint s;
    longint sx;
    longint sy;
    longint sxx;
    longint syy;
    longint peak;
    longint cx;
    longint cy;
    longint mxx;
    longint myy;
    longint ratio;
    longint vx;
    longint vy;
    longint metric;
    int     segment;
    bit     segment_found;
    longint z;
    int     ix;
    int     iy;
    int     iz;
    int     fx;
    int     fy;
    int     fz;
    int     words [8];
    longint dx;
    longint dy;
    longint ge;
    longint x;
    longint y;
    longint energy;
    longint depth;
    bit     zero_sum;
    bit     grid_clamp;
    bit     energy_sat;
  } evp_trace_t;

  // Counters of the register map, in address order
  typedef enum int {
    EVENTS_ACCEPTED,
    RECORDS_WRITTEN,
    FRAME_ERRORS,
    EVENTS_DROPPED
  } counter_t;

  // ------------------------------------------------------------------------
  // Model with its own copy of the tables
  // ------------------------------------------------------------------------

  class evp_model;

    bit [11:0]  gain  [64];
    bit [15:0]  cal_t [32];
    bit [11:0]  cal_b [32];
    bit [15:0]  cal_k [32];
    bit [31:0]  grid  [2048];
    evp_trace_t trace;

    // Core edges at which counts and COUNT_CLEAR writes take effect, and
    // the first core edge after each core reset falls
    longint     count_edges [4][$];
    longint     clear_edges [$];
    longint     flag_clear_edges [$];
    longint     reset_edges [$];

    function new();
      foreach (gain[c])
        gain[c] = 12'd1024;
      foreach (cal_t[i]) begin
        cal_t[i] = '0;
        cal_b[i] = '0;
        cal_k[i] = '0;
      end
      foreach (grid[w])
        grid[w] = '0;
    endfunction

    // APB grid word of point (gx, gy, gz)
    static function int grid_word(int gx, int gy, int gz);
      int bank;
      int word;
      bank = ((gz & 1) << 2) | ((gy & 1) << 1) | (gx & 1);
      word = ((gz >> 1) << 6) | ((gy >> 1) << 3) | (gx >> 1);
      return 256 * bank + word;
    endfunction

    static function longint quotient(longint numerator, longint divisor);
      if (divisor == 0)
        return 64'hFFFFF;
      return (numerator * 4096) / divisor;
    endfunction

    static function longint lerp(longint a, longint b, longint f);
      return a + (((b - a) * f) >>> 8);
    endfunction

    static function longint clamp(longint v, longint lo, longint hi);
      if (v < lo)
        return lo;
      if (v > hi)
        return hi;
      return v;
    endfunction

    static function longint min2(longint a, longint b);
      return (a < b) ? a : b;
    endfunction

    // Field of a grid word: 0 x offset, 1 y offset, 2 energy gain
    static function longint grid_field(bit [31:0] word, int field);
      case (field)
        0:       return longint'(signed'(word[9:0]));
        1:       return longint'(signed'(word[19:10]));
        default: return longint'(word[31:20]);
      endcase
    endfunction

    // --------------------------------------------------------------------
    // Depth from the charge moments
    // --------------------------------------------------------------------

    function void depth();
      longint cxs;
      longint cys;
      longint tx;
      longint ty;
      longint d;
      longint slope;

      cxs = min2(trace.cx, 'h7FFF);
      cys = min2(trace.cy, 'h7FFF);
      tx = (cxs * cxs) >> 12;
      ty = (cys * cys) >> 12;
      trace.vx = (trace.mxx >= tx) ? min2(trace.mxx - tx, 'h1FFFF) : 0;
      trace.vy = (trace.myy >= ty) ? min2(trace.myy - ty, 'h1FFFF) : 0;
      trace.metric = min2(((trace.vx + trace.vy) >> 2) + (trace.ratio >> 4), 'hFFFF);

      trace.segment = 0;
      trace.segment_found = 0;
      for (int i = 0; i < 32; i++)
        if (longint'(cal_t[i]) <= trace.metric) begin
          trace.segment = i;
          trace.segment_found = 1;
        end
      d = trace.segment_found ? trace.metric - longint'(cal_t[trace.segment]) : 0;
      slope = longint'(signed'(cal_k[trace.segment]));
      trace.z = clamp(longint'(cal_b[trace.segment]) + ((d * slope) >>> 12), 0, 4095);
    endfunction

    // --------------------------------------------------------------------
    // Grid cell, corners and trilinear interpolation
    // --------------------------------------------------------------------

    function void grid_cell();
      int raw;

      trace.grid_clamp = 0;
      raw = int'(trace.cx >> 11);
      if (raw > 14) begin
        trace.ix = 14;
        trace.fx = 255;
        trace.grid_clamp = 1;
      end else begin
        trace.ix = raw;
        trace.fx = int'((trace.cx >> 3) & 'hFF);
      end
      raw = int'(trace.cy >> 11);
      if (raw > 14) begin
        trace.iy = 14;
        trace.fy = 255;
        trace.grid_clamp = 1;
      end else begin
        trace.iy = raw;
        trace.fy = int'((trace.cy >> 3) & 'hFF);
      end
      raw = int'(trace.z >> 9);
      if (raw > 6) begin
        trace.iz = 6;
        trace.fz = 255;
        trace.grid_clamp = 1;
      end else begin
        trace.iz = raw;
        trace.fz = int'((trace.z >> 1) & 'hFF);
      end

      for (int corner = 0; corner < 8; corner++)
        trace.words[corner] = grid_word(trace.ix + (corner & 1), trace.iy + ((corner >> 1) & 1),
                                        trace.iz + ((corner >> 2) & 1));
    endfunction

    function longint interpolate(int field);
      longint along_x [2][2];
      longint along_z [2];

      for (int dy = 0; dy < 2; dy++)
        for (int dz = 0; dz < 2; dz++)
          along_x[dy][dz] = lerp(grid_field(grid[trace.words[(dz << 2) | (dy << 1)]], field),
                                 grid_field(grid[trace.words[(dz << 2) | (dy << 1) | 1]], field),
                                 trace.fx);
      for (int dy = 0; dy < 2; dy++)
        along_z[dy] = lerp(along_x[dy][0], along_x[dy][1], trace.fz);
      return lerp(along_z[0], along_z[1], trace.fy);
    endfunction

    // --------------------------------------------------------------------
    // Moments and quotients
    // --------------------------------------------------------------------

    function void moments(bit [11:0] charge [64]);
      longint weight;
      longint column;
      longint row;

      trace.s = 0;
      trace.sx = 0;
      trace.sy = 0;
      trace.sxx = 0;
      trace.syy = 0;
      trace.peak = 0;
      for (int c = 0; c < 64; c++) begin
        weight = (longint'(charge[c]) * longint'(gain[c])) >> 10;
        column = c % 8;
        row = c / 8;
        trace.s += weight;
        trace.sx += weight * column;
        trace.sy += weight * row;
        trace.sxx += weight * column * column;
        trace.syy += weight * row * row;
        if (weight > trace.peak)
          trace.peak = weight;
      end

      trace.cx = quotient(trace.sx, trace.s);
      trace.cy = quotient(trace.sy, trace.s);
      trace.mxx = quotient(trace.sxx, trace.s);
      trace.myy = quotient(trace.syy, trace.s);
      trace.ratio = quotient(trace.s, trace.peak);
      trace.zero_sum = (trace.s == 0);
    endfunction

    // --------------------------------------------------------------------
    // Record of one event
    // --------------------------------------------------------------------

    // Only the cell and its corner words, for loading the grid ahead of an event
    function void locate(bit [11:0] charge [64]);
      moments(charge);
      depth();
      grid_cell();
    endfunction

    function bit [63:0] record(bit [11:0] charge [64], bit [23:0] time_stamp, bit loss);
      bit [63:0] result;

      locate(charge);
      trace.dx = interpolate(0);
      trace.dy = interpolate(1);
      trace.ge = interpolate(2);

      trace.x = clamp((trace.cx >> 7) + trace.dx, 0, 511);
      trace.y = clamp((trace.cy >> 7) + trace.dy, 0, 511);
      trace.energy = (trace.s * trace.ge) >> 16;
      trace.energy_sat = (trace.energy > 4095);
      if (trace.energy_sat)
        trace.energy = 4095;
      trace.depth = trace.z >> 6;

      result[8:0]   = trace.x[8:0];
      result[17:9]  = trace.y[8:0];
      result[23:18] = trace.depth[5:0];
      result[35:24] = trace.energy[11:0];
      result[59:36] = time_stamp;
      result[60]    = trace.zero_sum;
      result[61]    = trace.grid_clamp;
      result[62]    = trace.energy_sat;
      result[63]    = loss;
      return result;
    endfunction

    // --------------------------------------------------------------------
    // Counters
    // --------------------------------------------------------------------

    function void count(counter_t counter, longint cycle);
      count_edges[counter].push_back(cycle);
    endfunction

    function void clear_counters(longint cycle);
      clear_edges.push_back(cycle);
    endfunction

    // STATUS.DROPPED alone, from COUNT_CLEAR bit 1
    function void clear_dropped(longint cycle);
      flag_clear_edges.push_back(cycle);
    endfunction

    // A COUNT_CLEAR write of data: bit 0 clears the counters, bit 1 the
    // STATUS.DROPPED flag
    function void count_clear(longint cycle, bit [31:0] data);
      if (data[0])
        clear_counters(cycle);
      if (data[1])
        clear_dropped(cycle);
    endfunction

    // A core reset clears the counters and the flag, and nothing counts
    // while it is held
    function void reset_core(longint cycle);
      reset_edges.push_back(cycle);
    endfunction

    function void forget_counts();
      foreach (count_edges[i])
        count_edges[i].delete();
      clear_edges.delete();
      flag_clear_edges.delete();
      reset_edges.delete();
    endfunction

    // Latest edge of edges before the sampling edge, or the reset before it
    // if that is later
    function longint cleared_at(longint edges [$], longint sample_edge);
      longint cleared;

      cleared = -(longint'(1) << 62);
      foreach (edges[i])
        if (edges[i] < sample_edge && edges[i] > cleared)
          cleared = edges[i];
      foreach (reset_edges[i])
        if (reset_edges[i] < sample_edge && reset_edges[i] > cleared)
          cleared = reset_edges[i];
      return cleared;
    endfunction

    // Value read at a sampling edge: the counts before that edge, from the
    // last clear before it on. A clear keeps the count of its own edge.
    function int counter_value(counter_t counter, longint sample_edge);
      longint cleared;
      int     value;

      cleared = cleared_at(clear_edges, sample_edge);
      value = 0;
      for (int i = 0; i < count_edges[counter].size(); i++)
        if (count_edges[counter][i] < sample_edge && count_edges[counter][i] >= cleared)
          value++;
      return value;
    endfunction

    // STATUS.DROPPED read at a sampling edge: set by a drop before that edge
    // and after the last clear of bit 1 before it. Like the counter, a
    // clear keeps the drop of its own edge. A read does not clear it.
    function bit dropped_flag(longint sample_edge);
      longint cleared;

      cleared = cleared_at(flag_clear_edges, sample_edge);
      for (int i = 0; i < count_edges[EVENTS_DROPPED].size(); i++)
        if (count_edges[EVENTS_DROPPED][i] < sample_edge &&
            count_edges[EVENTS_DROPPED][i] >= cleared)
          return 1;
      return 0;
    endfunction

  endclass

endpackage
