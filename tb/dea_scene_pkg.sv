package dea_scene_pkg;

  // xorshift, so that both simulators and every start state draw the same numbers
  class dea_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B1 + 32'h6C8E9CF5;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = int'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  localparam int RECTANGLE = 0;
  localparam int DISC = 1;
  localparam int DIAGONAL = 2;
  localparam int ANTI_DIAGONAL = 3;

  typedef struct packed {
    int kind;
    int x0;
    int y0;
    int x1;
    int y1;
    int depth;
    int luma;
    int blue;
    int red;
    int shift_x;
    int shift_y;
  } shape_t;

  class dea_scene;
    int width;
    int height;
    int luma[];
    int chroma[];
    int depth[];
    int label[];
    shape_t shapes[$];
    int background_depth;
    int background_luma;
    int background_blue;
    int background_red;
    int depth_noise;
    int color_noise;
    int hole_percent;

    function new(int width, int height);
      this.width = width;
      this.height = height;
      depth_noise = 2;
      color_noise = 6;
      hole_percent = 2;
    endfunction

    // diagonal shapes are half planes, x + y >= x0, or x + y <= x0 when y0 is negative
    function bit covers(shape_t shape, int y, int x);
      case (shape.kind)
        RECTANGLE: return x >= shape.x0 && x <= shape.x1 && y >= shape.y0 && y <= shape.y1;
        DISC: return (x - shape.x0) * (x - shape.x0) + (y - shape.y0) * (y - shape.y0) <= shape.x1 * shape.x1;
        DIAGONAL: return shape.y0 >= 0 ? x + y >= shape.x0 : x + y <= shape.x0;
        default: return shape.y0 >= 0 ? x - y >= shape.x0 : x - y <= shape.x0;
      endcase
    endfunction

    function int clip(int value);
      return value < 0 ? 0 : (value > 1023 ? 1023 : value);
    endfunction

    function shape_t paint(dea_random random, int kind);
      shape_t shape;
      shape.kind = kind;
      shape.depth = random.range(40, 380);
      shape.luma = random.range(500, 1000);
      shape.blue = random.range(0, 1023);
      shape.red = random.range(0, 1023);
      shape.shift_x = random.range(-3, 3);
      shape.shift_y = random.range(-3, 3);
      shape.x0 = 0;
      shape.y0 = 0;
      shape.x1 = 0;
      shape.y1 = 0;
      return shape;
    endfunction

    function void add_random_shape(dea_random random);
      shape_t shape;
      int pick;
      pick = random.range(0, 99);
      shape = paint(random, pick < 45 ? RECTANGLE : (pick < 80 ? DISC : (pick < 90 ? DIAGONAL : ANTI_DIAGONAL)));
      case (shape.kind)
        RECTANGLE: begin
          shape.x0 = random.range(-4, width - 2);
          shape.x1 = shape.x0 + random.range(1, width / 8 + 12);
          shape.y0 = random.range(-4, height - 1);
          shape.y1 = shape.y0 + random.range(0, height);
        end
        DISC: begin
          shape.x0 = random.range(0, width - 1);
          shape.y0 = random.range(0, height - 1);
          shape.x1 = random.range(2, 14);
        end
        DIAGONAL: begin
          shape.x0 = random.range(0, width + height - 2);
          shape.y0 = random.chance(50) ? 1 : -1;
        end
        default: begin
          shape.x0 = random.range(-height + 1, width - 1);
          shape.y0 = random.chance(50) ? 1 : -1;
        end
      endcase
      // half planes go under the other shapes
      if (shape.kind == DIAGONAL || shape.kind == ANTI_DIAGONAL) shapes.push_front(shape);
      else shapes.push_back(shape);
    endfunction

    // edges within half_width of each border, on each axis, and close pairs of edges
    function void add_border_shapes(dea_random random, int half_width);
      shape_t shape;
      int reach;
      reach = random.range(1, half_width);

      shape = paint(random, RECTANGLE);
      shape.x0 = -2;
      shape.x1 = reach;
      shape.y0 = random.range(2, height / 2);
      shape.y1 = shape.y0 + random.range(2, height / 3);
      shapes.push_back(shape);

      shape = paint(random, RECTANGLE);
      shape.x0 = width - 1 - random.range(1, half_width);
      shape.x1 = width + 2;
      shape.y0 = random.range(1, height / 2);
      shape.y1 = shape.y0 + random.range(3, height / 2);
      shapes.push_back(shape);

      shape = paint(random, RECTANGLE);
      shape.x0 = random.range(half_width, width / 2);
      shape.x1 = shape.x0 + random.range(4, width / 3);
      shape.y0 = -3;
      shape.y1 = random.range(1, half_width);
      shapes.push_back(shape);

      shape = paint(random, RECTANGLE);
      shape.x0 = random.range(2, width / 2);
      shape.x1 = shape.x0 + random.range(4, width / 2);
      shape.y0 = height - 1 - random.range(1, half_width);
      shape.y1 = height + 3;
      shapes.push_back(shape);

      shape = paint(random, DISC);
      shape.x0 = random.chance(50) ? random.range(0, 3) : width - 1 - random.range(0, 3);
      shape.y0 = random.chance(50) ? random.range(0, 3) : height - 1 - random.range(0, 3);
      shape.x1 = random.range(half_width / 2 + 1, half_width + 4);
      shapes.push_back(shape);

      shape = paint(random, DIAGONAL);
      shape.x0 = random.range(1, half_width + 2);
      shape.y0 = -1;
      shapes.push_back(shape);

      shape = paint(random, DIAGONAL);
      shape.x0 = width + height - 2 - random.range(1, half_width + 2);
      shape.y0 = 1;
      shapes.push_back(shape);

      shape = paint(random, ANTI_DIAGONAL);
      shape.x0 = width - 1 - random.range(1, half_width + 2);
      shape.y0 = 1;
      shapes.push_back(shape);

      shape = paint(random, ANTI_DIAGONAL);
      shape.x0 = -(height - 1) + random.range(1, half_width + 2);
      shape.y0 = -1;
      shapes.push_back(shape);

      // thin ridges give adjacent edge centers whose spans overlap
      repeat (3) begin
        shape = paint(random, RECTANGLE);
        shape.x0 = random.range(half_width, width - half_width - 3);
        shape.x1 = shape.x0 + random.range(0, 2);
        shape.y0 = random.range(0, height / 2);
        shape.y1 = shape.y0 + random.range(3, height / 2);
        shape.shift_x = random.range(-2, 2);
        shapes.push_back(shape);
      end
    endfunction

    function void render(dea_random random);
      luma = new[width * height];
      chroma = new[width * height];
      depth = new[width * height];
      label = new[width * height];
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          int i;
          i = y * width + x;
          depth[i] = background_depth;
          label[i] = 0;
          luma[i] = background_luma;
          chroma[i] = x % 2 == 0 ? background_blue : background_red;
          foreach (shapes[n]) begin
            if (covers(shapes[n], y, x)) begin
              depth[i] = shapes[n].depth;
              label[i] = 1;
            end
            if (covers(shapes[n], y - shapes[n].shift_y, x - shapes[n].shift_x)) begin
              luma[i] = shapes[n].luma;
              chroma[i] = x % 2 == 0 ? shapes[n].blue : shapes[n].red;
            end
          end
          depth[i] = clip(depth[i] + random.range(-depth_noise, depth_noise));
          luma[i] = clip(luma[i] + random.range(-color_noise, color_noise));
          chroma[i] = clip(chroma[i] + random.range(-color_noise, color_noise));
          if (random.chance(hole_percent)) label[i] = 2;
          else if (random.range(0, 999) < 3) label[i] = 3;
        end
    endfunction

    // noise-free ramps put the edge threshold, the 12:5 axis ratio and the depth tolerance
    // exactly at equality. Variants 0 and 1 have one-pixel color lines that tie -k with +k,
    // and variants 2 and 3 color steps every four pixels that pick -1 and +1.
    function void build_boundary(dea_random random, int variant, int step);
      luma = new[width * height];
      chroma = new[width * height];
      depth = new[width * height];
      label = new[width * height];
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          int i;
          int along;
          bit lit;
          i = y * width + x;
          case (variant)
            0: depth[i] = 100 + 12 * x + 5 * y;
            1: depth[i] = 100 + 5 * x + 12 * y;
            2: depth[i] = 900 - 12 * x + 5 * y;
            default: depth[i] = 900 - 5 * x - 12 * y;
          endcase
          depth[i] = clip(depth[i]);
          along = variant % 2 == 0 ? x : y;
          lit = variant < 2 ? along % 4 == 0 : along % 8 >= 4;
          luma[i] = variant != 3 && lit ? 40 + step : 40;
          chroma[i] = variant == 3 && lit ? 200 + step : 200;
          label[i] = random.chance(3) ? 2 : random.range(0, 1);
        end
    endfunction

    // noise-free lines, every column alike, so that only the vertical axis sees edges
    function void build_rows(int row_depth[], int row_luma[], int row_label[]);
      luma = new[width * height];
      chroma = new[width * height];
      depth = new[width * height];
      label = new[width * height];
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          int i;
          i = y * width + x;
          depth[i] = row_depth[y];
          luma[i] = row_luma[y];
          chroma[i] = 512;
          label[i] = row_label[y];
        end
    endfunction

    // position along the candidate line of each axis: horizontal, vertical, diagonal, anti-diagonal
    function int along(int axis, int y, int x);
      case (axis)
        0: return x;
        1: return y;
        2: return x + y;
        default: return x - y;
      endcase
    endfunction

    function bit in_frame(int y, int x);
      return y >= 0 && y < height && x >= 0 && x < width;
    endfunction

    // rise of luma and chroma at offsets 0 to half_width that makes an edge center choose target (0 or
    // more) when each step costs penalty. Variant 0 wins by wide margins and variant 1 by one or by a
    // tie with a larger offset. Variant 2 wins the same way on steps of mark (up to 511), so that the
    // bits of twice mark reach the end terms in luma and those of mark in chroma. Chroma at the ends
    // spans two steps, as inside, so it cannot part half_width from half_width - 1.
    function void window_rise(int target, int variant, int penalty, int mark, int half_width,
                              ref int luma_rise[], ref int chroma_rise[]);
      luma_rise = new[half_width + 1];
      chroma_rise = new[half_width + 1];
      foreach (luma_rise[j]) begin
        luma_rise[j] = 0;
        chroma_rise[j] = 0;
      end

      // one step into target + 1, which target shares with target + 1
      if (target <= half_width - 2) begin
        for (int j = target + 1; j <= half_width; j++)
          case (variant)
            0: luma_rise[j] = 300;
            1: luma_rise[j] = penalty * target + 1;
            default: chroma_rise[j] = mark;
          endcase

      // two steps, into half_width - 1 and into half_width; variant 2 ties with half_width
      end else if (target == half_width - 1) begin
        case (variant)
          0: begin
            luma_rise[half_width - 1] = 300;
            luma_rise[half_width] = 600;
          end
          1: begin
            luma_rise[half_width - 1] = 300;
            luma_rise[half_width] = 301 + penalty;
          end
          default: begin
            luma_rise[half_width - 1] = mark - penalty;
            luma_rise[half_width] = 2 * mark - penalty;
            chroma_rise[half_width - 1] = mark;
            chroma_rise[half_width] = mark;
          end
        endcase

      // a last step into half_width, which wins by one in variants 1 and 2. In variant 1 it is held at
      // 1023, and in variant 2 a step into half_width - 1 lets it count twice mark.
      end else begin
        case (variant)
          0: luma_rise[half_width] = 300;
          1: luma_rise[half_width] = 1022 - penalty;
          default: begin
            luma_rise[half_width - 1] = mark - penalty - 1;
            luma_rise[half_width] = 2 * mark - penalty - 1;
            chroma_rise[half_width] = mark;
          end
        endcase
      end
    endfunction

    // the window of one edge center, mirrored for a negative target, on a random level rising or falling
    function void paint_window(dea_random random, int y, int x, int dy, int dx, int target, int variant,
                               int penalty, int mark, int half_width);
      int luma_rise[];
      int chroma_rise[];
      int luma_base, chroma_base;
      bit luma_falls, chroma_falls;
      window_rise(target < 0 ? -target : target, variant, penalty, mark, half_width, luma_rise, chroma_rise);
      luma_falls = random.chance(50);
      chroma_falls = random.chance(50);
      luma_base = luma_falls ? random.range(luma_rise[half_width], 1023)
                             : random.range(0, 1023 - luma_rise[half_width]);
      chroma_base = chroma_falls ? random.range(chroma_rise[half_width], 1023)
                                 : random.range(0, 1023 - chroma_rise[half_width]);
      for (int i = -half_width; i <= half_width; i++) begin
        int j, n;
        j = target < 0 ? -i : i;
        n = (y + i * dy) * width + x + i * dx;
        luma[n] = luma_base + (j < 0 ? 0 : (luma_falls ? -luma_rise[j] : luma_rise[j]));
        chroma[n] = chroma_base + (j < 0 ? 0 : (chroma_falls ? -chroma_rise[j] : chroma_rise[j]));
      end
    endfunction

    // depth ramps across the axis at the given positions along it, near (100, label 1) and far (500,
    // label 0) in turn, with one pixel of 300 and label 3 on each ramp, so that every offset relabels a
    // different set of pixels. Each ramp pixel whose window lies in the frame is an edge center, and
    // these take the offsets from -half_width to half_width in turn, in variant 0, then 1, then 2.
    // Returns the number of such centers.
    function int build_candidates(dea_random random, int axis, int half_width, int penalty, int mark,
                                  int ramps[$]);
      int dy, dx, centers;
      luma = new[width * height];
      chroma = new[width * height];
      depth = new[width * height];
      label = new[width * height];
      background_luma = random.range(0, 1023);
      background_blue = random.range(0, 1023);
      background_red = random.range(0, 1023);
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          int i, level;
          bit ramp;
          i = y * width + x;
          level = 0;
          ramp = 0;
          foreach (ramps[n])
            if (along(axis, y, x) > ramps[n]) level++;
            else if (along(axis, y, x) == ramps[n]) ramp = 1;
          depth[i] = ramp ? 300 : (level % 2 == 0 ? 100 : 500);
          label[i] = ramp ? 3 : (level % 2 == 0 ? 1 : 0);
          luma[i] = background_luma;
          chroma[i] = x % 2 == 0 ? background_blue : background_red;
        end

      case (axis)
        0: begin dy = 0; dx = 1; end
        1: begin dy = 1; dx = 0; end
        2: begin dy = 1; dx = 1; end
        default: begin dy = -1; dx = 1; end
      endcase
      centers = 0;
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
          if (label[y * width + x] == 3 && in_frame(y - half_width * dy, x - half_width * dx)
              && in_frame(y + half_width * dy, x + half_width * dx)) begin
            paint_window(random, y, x, dy, dx, centers % (2 * half_width + 1) - half_width,
                         centers / (2 * half_width + 1) % 3, penalty, mark, half_width);
            centers++;
          end
      return centers;
    endfunction

    function void build(dea_random random, int shape_count, bit near_borders, int half_width);
      background_depth = random.range(560, 960);
      background_luma = random.range(60, 420);
      background_blue = random.range(0, 1023);
      background_red = random.range(0, 1023);
      shapes.delete();
      if (near_borders) add_border_shapes(random, half_width);
      repeat (shape_count) add_random_shape(random);
      render(random);
    endfunction
  endclass

endpackage
