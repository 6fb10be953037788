package dea_model_pkg;

  localparam int GRADIENT_MAX = 2046;

  localparam int SHORT_LINE = 0;
  localparam int LONG_LINE = 1;
  localparam int MARKER_MISMATCH = 2;
  localparam int EARLY_SOF = 3;
  localparam int DISCARD = 4;

  typedef struct packed {
    int width;
    int edge_threshold;
    int depth_tolerance;
    int distance_penalty;
    int depth_weight;
  } settings_t;

  // color beats use data[19:0], depth beats data[11:0]
  typedef struct packed {
    bit [19:0] data;
    bit last;
    bit [1:0] user;
    longint cycle;
    settings_t settings;
  } beat_t;

  function automatic settings_t reset_settings();
    settings_t settings;
    settings.width = 1024;
    settings.edge_threshold = 256;
    settings.depth_tolerance = 16;
    settings.distance_penalty = 16;
    settings.depth_weight = 64;
    return settings;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  class dea_frame;
    int number;
    int half_width;
    settings_t settings;
    int width;
    int height;
    bit ended;
    int rows;
    int centers_done;
    int lines_done;
    bit error_seen;
    longint last_time;

    int luma[$];
    int chroma[$];
    int depth[$];
    int label[$];
    int final_label[$];
    longint arrival[$];

    int edge_count;
    int snap_count;
    int tie_count;
    int overlap_count;
    int axis_count[4];
    int border_count[4];
    int chosen_count[4][33];
    bit written[int];

    function new(int number, int half_width, settings_t settings);
      this.number = number;
      this.half_width = half_width;
      this.settings = settings;
      this.width = settings.width;
      for (int i = 0; i < 4; i++) begin
        axis_count[i] = 0;
        border_count[i] = 0;
        for (int k = 0; k < 33; k++) chosen_count[i][k] = 0;
      end
    endfunction

    function void add_pixel(int luma_value, int chroma_value, int depth_value, int label_value,
                            longint time_value);
      luma.push_back(luma_value);
      chroma.push_back(chroma_value);
      depth.push_back(depth_value);
      label.push_back(label_value);
      final_label.push_back(0);
      arrival.push_back(time_value);
      if (depth.size() % width == 0) rows++;
    endfunction

    function int column();
      return depth.size() % width;
    endfunction

    function void finish();
      ended = 1;
      height = rows;
      advance();
    endfunction

    function int frame_rows();
      return ended ? height : rows;
    endfunction

    function bit in_frame(int y, int x);
      return y >= 0 && y < frame_rows() && x >= 0 && x < width;
    endfunction

    function int index(int y, int x);
      return y * width + x;
    endfunction

    // neighbour rows outside the frame become the center row, then columns the center column
    function int sobel_depth(int y, int x, int cy, int cx);
      if (y < 0 || y >= frame_rows()) y = cy;
      if (x < 0 || x >= width) x = cx;
      return depth[index(y, x)];
    endfunction

    function void process_center_line(int cy);
      int snapshot[];
      int first_row;
      first_row = cy - 1;
      snapshot = new[3 * width];
      for (int r = 0; r < 3; r++)
        for (int x = 0; x < width; x++)
          if (in_frame(first_row + r, x)) snapshot[r * width + x] = label[index(first_row + r, x)];

      for (int cx = 0; cx < width; cx++) begin
        int gx, gy, ax, ay;
        int dy, dx, axis;
        bit found;
        int best_k, best_cost;

        gx = (sobel_depth(cy - 1, cx + 1, cy, cx) + 2 * sobel_depth(cy, cx + 1, cy, cx)
              + sobel_depth(cy + 1, cx + 1, cy, cx))
           - (sobel_depth(cy - 1, cx - 1, cy, cx) + 2 * sobel_depth(cy, cx - 1, cy, cx)
              + sobel_depth(cy + 1, cx - 1, cy, cx));
        gy = (sobel_depth(cy + 1, cx - 1, cy, cx) + 2 * sobel_depth(cy + 1, cx, cy, cx)
              + sobel_depth(cy + 1, cx + 1, cy, cx))
           - (sobel_depth(cy - 1, cx - 1, cy, cx) + 2 * sobel_depth(cy - 1, cx, cy, cx)
              + sobel_depth(cy - 1, cx + 1, cy, cx));
        ax = magnitude(gx);
        ay = magnitude(gy);
        if (ax + ay < settings.edge_threshold) continue;

        if (5 * ax >= 12 * ay) begin
          dy = 0; dx = 1; axis = 0;
        end else if (5 * ay >= 12 * ax) begin
          dy = 1; dx = 0; axis = 1;
        end else if ((gx > 0) == (gy > 0)) begin
          dy = 1; dx = 1; axis = 2;
        end else begin
          dy = -1; dx = 1; axis = 3;
        end
        edge_count++;
        axis_count[axis]++;

        // candidates in order of preference: 0, -1, +1, -2, +2, ...
        found = 0;
        best_k = 0;
        best_cost = 0;
        for (int n = 0; n <= 2 * half_width; n++) begin
          int k, a, b, luma_difference, gradient, consistency, cost;
          k = (n % 2 == 1) ? -((n + 1) / 2) : n / 2;
          a = k - 1;
          if (a < -half_width) a = -half_width;
          if (a > half_width - 2) a = half_width - 2;
          b = a + 2;
          if (!in_frame(cy + k * dy, cx + k * dx)) continue;
          if (!in_frame(cy + a * dy, cx + a * dx)) continue;
          if (!in_frame(cy + b * dy, cx + b * dx)) continue;
          if (k > 0 && !in_frame(cy - dy, cx - dx)) continue;
          if (k < 0 && !in_frame(cy + dy, cx + dx)) continue;

          // the two ends take luma over the one step toward the center, doubled and held at 1023
          if (magnitude(k) == half_width) begin
            int inner;
            inner = k > 0 ? k - 1 : k + 1;
            luma_difference = 2 * magnitude(luma[index(cy + k * dy, cx + k * dx)]
                                            - luma[index(cy + inner * dy, cx + inner * dx)]);
            if (luma_difference > 1023) luma_difference = 1023;
          end else
            luma_difference = magnitude(luma[index(cy + b * dy, cx + b * dx)] - luma[index(cy + a * dy, cx + a * dx)]);
          gradient = luma_difference
                   + magnitude(chroma[index(cy + b * dy, cx + b * dx)] - chroma[index(cy + a * dy, cx + a * dx)]);
          consistency = 0;
          if (k > 0) begin
            int side;
            side = depth[index(cy - dy, cx - dx)];
            for (int j = 0; j < k; j++)
              if (magnitude(depth[index(cy + j * dy, cx + j * dx)] - side) > settings.depth_tolerance)
                consistency++;
          end else if (k < 0) begin
            int side;
            side = depth[index(cy + dy, cx + dx)];
            for (int j = k + 1; j <= 0; j++)
              if (magnitude(depth[index(cy + j * dy, cx + j * dx)] - side) > settings.depth_tolerance)
                consistency++;
          end
          cost = settings.distance_penalty * magnitude(k) + settings.depth_weight * consistency
               + (GRADIENT_MAX - gradient);
          if (found && cost == best_cost) tie_count++;
          if (!found || cost < best_cost) begin
            found = 1;
            best_k = k;
            best_cost = cost;
          end
        end

        chosen_count[axis][best_k + half_width]++;

        // snap, reading the labels as they stood before this center line
        if (best_k > 0) begin
          int source;
          source = snapshot[(cy - dy - first_row) * width + cx - dx];
          for (int j = 0; j < best_k; j++) relabel(cy + j * dy, cx + j * dx, source);
        end else if (best_k < 0) begin
          int source;
          source = snapshot[(cy + dy - first_row) * width + cx + dx];
          for (int j = best_k + 1; j <= 0; j++) relabel(cy + j * dy, cx + j * dx, source);
        end
        if (best_k != 0) begin
          snap_count++;
          if (cx < half_width || cx >= width - half_width || cy < half_width
              || (ended && cy >= height - half_width))
            border_count[axis]++;
        end
      end
      written.delete();
    endfunction

    // a pixel written twice in one center line counts as overlapping spans
    function void relabel(int y, int x, int value);
      if (written.exists(index(y, x))) overlap_count++;
      written[index(y, x)] = 1;
      label[index(y, x)] = value;
    endfunction

    function void propagate_line(int y);
      int previous;
      previous = 0;
      for (int x = 0; x < width; x++) begin
        int value;
        value = label[index(y, x)];
        if (value == 2) value = previous;
        final_label[index(y, x)] = value;
        previous = value;
      end
    endfunction

    // center line cy needs rows up to cy + HW; line y is final after center line y + HW - 1
    function void advance();
      int center_limit, line_limit;
      center_limit = ended ? height : rows - half_width;
      while (centers_done < center_limit) begin
        process_center_line(centers_done);
        centers_done++;
      end
      line_limit = ended ? height : rows - 2 * half_width + 1;
      while (lines_done < line_limit) begin
        propagate_line(lines_done);
        lines_done++;
      end
    endfunction

    // handshake that the latency bound of pixel (y, x) counts from, or -1 while unknown
    function longint reference(int y, int x);
      int source_row;
      source_row = y + 2 * half_width;
      if (ended && source_row >= height)
        return last_time + 1 + longint'(source_row - height) * width + x;
      if (source_row * width + x < arrival.size()) return arrival[index(source_row, x)];
      return -1;
    endfunction
  endclass

  typedef struct {
    bit [11:0] data;
    bit last;
    bit [1:0] user;
    int line;
    int column;
    dea_frame frame;
  } expected_t;

  typedef enum int {WAIT_SOF, IN_FRAME, LONG_DISCARD} stream_state_t;

  class dea_model;
    int half_width;
    beat_t color[$];
    beat_t depth[$];
    stream_state_t state;
    dea_frame frame;
    int line;
    int frames_started;
    int frames_done;
    bit [4:0] flags;
    int event_count[5];
    bit event_parity[5][2];
    longint last_event_cycle[5];
    expected_t expected[$];
    int emitted_lines;
    int discarded;
    int total_edges;
    int total_snaps;
    int total_ties;
    int total_overlaps;
    int total_axis[4];
    int total_border[4];
    int total_chosen[4][33];

    function new(int half_width);
      this.half_width = half_width;
      for (int i = 0; i < 4; i++) begin
        total_axis[i] = 0;
        total_border[i] = 0;
        for (int k = 0; k < 33; k++) total_chosen[i][k] = 0;
      end
      for (int i = 0; i < 5; i++) begin
        event_count[i] = 0;
        last_event_cycle[i] = -1;
        event_parity[i][0] = 0;
        event_parity[i][1] = 0;
      end
      reset();
    endfunction

    // a core reset loses everything in flight
    function void reset();
      color.delete();
      depth.delete();
      state = WAIT_SOF;
      frame = null;
      line = 0;
      frames_done = 0;
      flags = 0;
    endfunction

    function void clear_flags(bit [4:0] mask);
      flags &= ~mask;
    endfunction

    function void push_color(beat_t beat);
      color.push_back(beat);
    endfunction

    function void push_depth(beat_t beat);
      depth.push_back(beat);
    endfunction

    function void raise(int flag, longint cycle);
      flags[flag] = 1;
      event_count[flag]++;
      event_parity[flag][cycle % 2] = 1;
      last_event_cycle[flag] = cycle;
      if (frame != null && flag != DISCARD) frame.error_seen = 1;
    endfunction

    function longint later(beat_t first, beat_t second);
      return first.cycle > second.cycle ? first.cycle : second.cycle;
    endfunction

    function void take(beat_t color_head, beat_t depth_head);
      frame.add_pixel(color_head.data[9:0], color_head.data[19:10], depth_head.data[9:0], depth_head.data[11:10],
                      later(color_head, depth_head));
      frame.last_time = later(color_head, depth_head);
    endfunction

    function void fill_line();
      while (frame.column() != 0) begin
        frame.add_pixel(0, 0, 0, 0, -1);
        frame.last_time++;
      end
    endfunction

    function void end_frame();
      frame.finish();
      emit();
      total_edges += frame.edge_count;
      total_snaps += frame.snap_count;
      total_ties += frame.tie_count;
      total_overlaps += frame.overlap_count;
      for (int i = 0; i < 4; i++) begin
        total_axis[i] += frame.axis_count[i];
        total_border[i] += frame.border_count[i];
        for (int k = 0; k < 33; k++) total_chosen[i][k] += frame.chosen_count[i][k];
      end
      frames_done++;
      frame = null;
      state = WAIT_SOF;
    endfunction

    function void emit();
      for (int y = emitted_lines; y < frame.lines_done; y++)
        for (int x = 0; x < frame.width; x++) begin
          expected_t beat;
          beat.data = {2'(frame.final_label[frame.index(y, x)]), 10'(frame.depth[frame.index(y, x)])};
          beat.last = x == frame.width - 1;
          beat.user[0] = y == 0 && x == 0;
          beat.user[1] = frame.ended && y == frame.height - 1 && x == frame.width - 1;
          beat.line = y;
          beat.column = x;
          beat.frame = frame;
          expected.push_back(beat);
        end
      emitted_lines = frame.lines_done;
    endfunction

    function bit mismatch(beat_t color_head, beat_t depth_head);
      return color_head.last != depth_head.last || color_head.user[1] != depth_head.user[1]
          || (color_head.user[1] && !color_head.last)
          || (depth_head.user[1] && !depth_head.last);
    endfunction

    function void advance();
      bit progress;
      do begin
        progress = 0;
        case (state)
          WAIT_SOF: begin
            while (color.size() > 0 && !color[0].user[0]) begin
              raise(DISCARD, color[0].cycle);
              void'(color.pop_front());
              discarded++;
            end
            while (depth.size() > 0 && !depth[0].user[0]) begin
              raise(DISCARD, depth[0].cycle);
              void'(depth.pop_front());
              discarded++;
            end
            if (color.size() > 0 && depth.size() > 0) begin
              frame = new(frames_started, half_width, color[0].settings);
              frames_started++;
              emitted_lines = 0;
              line = 0;
              state = IN_FRAME;
              progress = 1;
            end
          end

          IN_FRAME: if (color.size() > 0 && depth.size() > 0) begin
            beat_t color_head;
            beat_t depth_head;
            int x;
            color_head = color[0];
            depth_head = depth[0];
            x = frame.column();
            progress = 1;
            if ((color_head.user[0] || depth_head.user[0]) && !(line == 0 && x == 0)) begin
              raise(EARLY_SOF, later(color_head, depth_head));
              fill_line();
              end_frame();
            end else begin
              void'(color.pop_front());
              void'(depth.pop_front());
              if (mismatch(color_head, depth_head)) begin
                raise(MARKER_MISMATCH, later(color_head, depth_head));
                take(color_head, depth_head);
                fill_line();
                end_frame();
              end else if (color_head.last && x < frame.width - 1) begin
                raise(SHORT_LINE, later(color_head, depth_head));
                take(color_head, depth_head);
                fill_line();
                line++;
                if (color_head.user[1]) end_frame();
              end else if (!color_head.last && x == frame.width - 1) begin
                raise(LONG_LINE, later(color_head, depth_head));
                take(color_head, depth_head);
                line++;
                state = LONG_DISCARD;
              end else begin
                take(color_head, depth_head);
                if (x == frame.width - 1) begin
                  line++;
                  if (color_head.user[1]) end_frame();
                end
              end
            end
          end

          LONG_DISCARD: if (color.size() > 0 && depth.size() > 0) begin
            beat_t color_head;
            beat_t depth_head;
            color_head = color[0];
            depth_head = depth[0];
            progress = 1;
            if (color_head.user[0] || depth_head.user[0]) begin
              raise(EARLY_SOF, later(color_head, depth_head));
              end_frame();
            end else begin
              void'(color.pop_front());
              void'(depth.pop_front());
              if (mismatch(color_head, depth_head)) begin
                raise(MARKER_MISMATCH, later(color_head, depth_head));
                end_frame();
              end else if (color_head.last) begin
                if (color_head.user[1]) end_frame();
                else state = IN_FRAME;
              end
            end
          end
        endcase
        if (frame != null) begin
          frame.advance();
          emit();
        end
      end while (progress);
    endfunction
  endclass

endpackage
