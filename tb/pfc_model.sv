package pfc_model;

  typedef struct packed {
    logic        bypass;
    logic [9:0]  bright_thr;
    logic [15:0] var_thr;
    logic [9:0]  chroma_thr;
    logic [4:0]  strength;
    logic [15:0] eps;
  } pfc_settings;

  typedef struct packed {
    logic [31:0] tdata;
    logic        tuser;
    logic        tlast;
  } pfc_beat;

  typedef pfc_beat pfc_beat_queue[$];

  typedef struct {
    bit     interior;
    longint sum_g;
    longint sum_r;
    longint sum_b;
    longint sum_gg;
    longint sum_rg;
    longint sum_bg;
    longint v0;
    longint v;
    longint cr;
    longint cb;
    longint mean_r;
    longint mean_g;
    longint mean_b;
    int     position;
    longint y1;
    longint slope_r;
    longint slope_b;
    longint predict_r;
    longint predict_b;
    bit     qualify;
    longint red;
    longint green;
    longint blue;
  } pfc_detail;

  // bound violations found while evaluating windows
  int unsigned bound_errors = 0;

  function automatic pfc_settings reset_settings();
    pfc_settings settings;
    settings.bypass = 1'b0;
    settings.bright_thr = 10'd512;
    settings.var_thr = 16'd64;
    settings.chroma_thr = 10'd32;
    settings.strength = 5'd12;
    settings.eps = 16'd16;
    return settings;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint reciprocal_table(longint index);
    return (((longint'(1) <<< 25) / (257 + 2 * index)) + 1) >>> 1;
  endfunction

  // steps 1 to 5 of the reciprocal, for V > 0
  function automatic void reciprocal(input longint v, output int position, output longint y1);
    longint mantissa;
    longint index;
    longint y0;
    longint product;
    longint error;
    position = 0;
    for (int bit_index = 32; bit_index >= 0; bit_index--) begin
      if (((v >>> bit_index) & 1) != 0) begin
        position = bit_index;
        break;
      end
    end

    mantissa = (v <<< (32 - position)) >>> 17;
    index = (mantissa >>> 8) & 127;
    y0 = reciprocal_table(index);

    product = mantissa * y0;
    error = ((longint'(1) <<< 32) - 1 - product) >>> 15;

    y1 = (y0 * error) >>> 16;
  endfunction

  // steps 6 and 7
  function automatic longint scaled_slope(longint covariance, int position, longint y1);
    longint shifted;
    if (position <= 10)
      shifted = saturate(covariance <<< (10 - position), 18);
    else
      shifted = saturate(covariance >>> (position - 10), 18);
    return saturate((shifted * y1) >>> 16, 16);
  endfunction

  class pfc_stripe;
    int width;
    int height;
    int radius;
    pfc_settings settings;
    logic [30:0] pixels[$];

    function new(int width, int height, int radius, pfc_settings settings);
      this.width = width;
      this.height = height;
      this.radius = radius;
      this.settings = settings;
    endfunction

    function int size();
      return width * height;
    endfunction

    // slots between a pixel's own transfer and the one that releases it
    function int delay();
      return radius * width + radius;
    endfunction

    function void push(logic [29:0] rgb, logic tuser);
      pixels.push_back({tuser, rgb});
    endfunction

    function pfc_detail evaluate(int index);
      pfc_detail detail;
      int x = index % width;
      int y = index / width;
      int side = 2 * radius + 1;
      longint count = side * side;
      int vshift = (radius == 5) ? 14 : 13;
      longint red_centre = pixels[index][29:20];
      longint green_centre = pixels[index][19:10];
      longint blue_centre = pixels[index][9:0];
      longint difference;

      detail = '{default: 0};
      detail.red = red_centre;
      detail.green = green_centre;
      detail.blue = blue_centre;
      detail.interior = (x >= radius) && (x < width - radius) && (y >= radius) && (y < height - radius);
      if (!detail.interior) return detail;

      // window sums
      for (int row = y - radius; row <= y + radius; row++) begin
        for (int column = x - radius; column <= x + radius; column++) begin
          int place = row * width + column;
          longint red;
          longint green;
          longint blue;
          if (place >= pixels.size()) begin
            bound_errors++;
            $display("ERROR model: pixel %0d of the window of %0d has not arrived", place, index);
            return detail;
          end
          red = pixels[place][29:20];
          green = pixels[place][19:10];
          blue = pixels[place][9:0];
          detail.sum_g += green;
          detail.sum_r += red;
          detail.sum_b += blue;
          detail.sum_gg += green * green;
          detail.sum_rg += red * green;
          detail.sum_bg += blue * green;
        end
      end

      // fit
      detail.v0 = count * detail.sum_gg - detail.sum_g * detail.sum_g;
      detail.v = detail.v0 + (longint'(settings.eps) <<< vshift);
      detail.cr = count * detail.sum_rg - detail.sum_r * detail.sum_g;
      detail.cb = count * detail.sum_bg - detail.sum_b * detail.sum_g;
      detail.mean_r = detail.sum_r / count;
      detail.mean_g = detail.sum_g / count;
      detail.mean_b = detail.sum_b / count;
      if (detail.v0 < 0 || detail.v0 >= (longint'(1) <<< 32) ||
          magnitude(detail.cr) >= (longint'(1) <<< 32) || magnitude(detail.cb) >= (longint'(1) <<< 32)) begin
        bound_errors++;
        $display("ERROR model: window bound broken at pixel (%0d, %0d): V0 %0d CR %0d CB %0d",
                 x, y, detail.v0, detail.cr, detail.cb);
      end

      // slopes
      if (detail.v == 0) begin
        detail.slope_r = 0;
        detail.slope_b = 0;
      end else begin
        reciprocal(detail.v, detail.position, detail.y1);
        detail.slope_r = scaled_slope(detail.cr, detail.position, detail.y1);
        detail.slope_b = scaled_slope(detail.cb, detail.position, detail.y1);
      end

      // prediction
      difference = green_centre - detail.mean_g;
      detail.predict_r = clamp(detail.mean_r + ((detail.slope_r * difference + 512) >>> 10), 0, 1023);
      detail.predict_b = clamp(detail.mean_b + ((detail.slope_b * difference + 512) >>> 10), 0, 1023);

      // qualify and blend
      detail.qualify = !settings.bypass &&
                       detail.mean_g >= longint'(settings.bright_thr) &&
                       detail.v0 >= (longint'(settings.var_thr) <<< vshift) &&
                       (magnitude(red_centre - detail.predict_r) >= longint'(settings.chroma_thr) ||
                        magnitude(blue_centre - detail.predict_b) >= longint'(settings.chroma_thr));
      if (detail.qualify) begin
        detail.red = red_centre + ((longint'(settings.strength) * (detail.predict_r - red_centre)) >>> 4);
        detail.blue = blue_centre + ((longint'(settings.strength) * (detail.predict_b - blue_centre)) >>> 4);
      end
      return detail;
    endfunction

    function pfc_beat expected(int index);
      pfc_detail detail = evaluate(index);
      pfc_beat beat;
      beat.tdata = {2'b00, 10'(detail.red), 10'(detail.green), 10'(detail.blue)};
      beat.tuser = pixels[index][30];
      beat.tlast = (index % width) == width - 1;
      return beat;
    endfunction

    function pfc_beat_queue expected_stream();
      pfc_beat_queue beats;
      for (int index = 0; index < size(); index++) beats.push_back(expected(index));
      return beats;
    endfunction

    function int qualified_count();
      int count = 0;
      for (int index = 0; index < pixels.size(); index++) begin
        if (index + delay() < pixels.size() || pixels.size() == size()) begin
          pfc_detail detail = evaluate(index);
          if (detail.qualify) count++;
        end
      end
      return count;
    endfunction
  endclass

endpackage
