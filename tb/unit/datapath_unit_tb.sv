`timescale 1ns/1ps

module datapath_unit_tb;

  localparam TAG_WIDTH = 16;
  localparam VISITS = 200000;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #3.63635 clk = ~clk;

  integer errors = 0;
  integer seed = 1;

  // STIMULUS TASKS
  function automatic longint pick_signed(input integer width, input integer mode);
    longint full_scale;
    begin
      full_scale = longint'(1) << (width - 1);
      case (mode)
        0: pick_signed = -full_scale;
        1: pick_signed = full_scale - 1;
        2: pick_signed = 0;
        3: pick_signed = -1;
        default: pick_signed = (longint'($urandom) % full_scale) * (($urandom % 2) ? 1 : -1);
      endcase
    end
  endfunction

  function automatic longint sample16();
    sample16 = pick_signed(16, $urandom % 10);
  endfunction

  function automatic longint unsigned_mu();
    integer mode;
    begin
      mode = $urandom % 6;
      case (mode)
        0: unsigned_mu = $urandom % 4;
        1: unsigned_mu = 16'hffff - ($urandom % 4);
        2: unsigned_mu = 16'h8000;
        default: unsigned_mu = $urandom % 65536;
      endcase
    end
  endfunction

  function automatic longint sine_word(input longint k);
    real angle;
    begin
      angle = 3.14159265358979323846 / 2.0 * (real'(k) + 0.5) / 1024.0;
      sine_word = longint'($floor(65535.0 * $sin(angle) + 0.5));
    end
  endfunction

  function automatic bit fits(input longint value, input integer width);
    fits = value >= -(longint'(1) << (width - 1)) && value < (longint'(1) << (width - 1));
  endfunction

  function automatic longint wrap(input longint value, input integer width);
    longint mask;
    begin
      mask = (longint'(1) << width) - 1;
      wrap = value & mask;
    end
  endfunction

  // MULTIPLIER
  reg  signed [17:0] mult_a = 0;
  reg  signed [16:0] mult_b = 0;
  wire signed [34:0] mult_p2;
  wire signed [34:0] mult_p3;
  longint            mult_expect [0:3];
  integer            mult_checks = 0;

  mcc_mult #(.A_WIDTH(18), .B_WIDTH(17), .STAGES(2)) u_mult2 (.clk(clk), .a(mult_a), .b(mult_b), .p(mult_p2));
  mcc_mult #(.A_WIDTH(18), .B_WIDTH(17), .STAGES(3)) u_mult3 (.clk(clk), .a(mult_a), .b(mult_b), .p(mult_p3));

  always @(posedge clk) begin
    mult_expect[3] <= mult_expect[2];
    mult_expect[2] <= mult_expect[1];
    mult_expect[1] <= longint'(mult_a) * longint'(mult_b);
    if (rst_n) begin
      mult_checks <= mult_checks + 1;
      if (longint'(mult_p2) != mult_expect[2] || longint'(mult_p3) != mult_expect[3]) begin
        errors = errors + 1;
        if (errors < 10)
          $display("mult: p2 %0d p3 %0d expected %0d %0d", mult_p2, mult_p3, mult_expect[2], mult_expect[3]);
      end
    end
  end

  // FARROW
  typedef struct {
    longint i;
    longint q;
    longint tag;
  } pair_t;

  reg                 farrow_valid = 1'b0;
  reg [TAG_WIDTH-1:0] farrow_tag = 0;
  reg [15:0]          farrow_h [0:7];
  reg [15:0]          farrow_mu = 0;
  wire                farrow_out_valid [0:1];
  wire [TAG_WIDTH-1:0] farrow_out_tag [0:1];
  wire [16:0]         farrow_y_i [0:1];
  wire [16:0]         farrow_y_q [0:1];
  pair_t              farrow_queue [0:1][$];
  integer             farrow_checks = 0;
  integer             farrow_wide = 0;

  genvar variant;
  generate
    for (variant = 0; variant < 2; variant = variant + 1) begin : g_farrow
      mcc_farrow #(.TAG_WIDTH(TAG_WIDTH), .MULT_STAGES(3 - variant)) u_farrow (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (farrow_valid),
        .in_tag    (farrow_tag),
        .in_h0_i   (farrow_h[0]),
        .in_h0_q   (farrow_h[4]),
        .in_h1_i   (farrow_h[1]),
        .in_h1_q   (farrow_h[5]),
        .in_h2_i   (farrow_h[2]),
        .in_h2_q   (farrow_h[6]),
        .in_h3_i   (farrow_h[3]),
        .in_h3_q   (farrow_h[7]),
        .in_mu     (farrow_mu),
        .out_valid (farrow_out_valid[variant]),
        .out_tag   (farrow_out_tag[variant]),
        .out_y_i   (farrow_y_i[variant]),
        .out_y_q   (farrow_y_q[variant])
      );
    end
  endgenerate

  function automatic longint farrow_golden(input longint h0, input longint h1, input longint h2,
                                           input longint h3, input longint m);
    longint d, c3, c2, c1, c0, s2, s1, y;
    begin
      d = (h3 - h0) + 3 * (h1 - h2);
      c3 = (d * 10923 + (longint'(1) << 15)) >>> 16;
      c2 = ((h0 + h2) >>> 1) - h1;
      c1 = (h2 - h1) - c2 - c3;
      c0 = h1;
      s2 = c2 + ((c3 * m + (longint'(1) << 15)) >>> 16);
      s1 = c1 + ((s2 * m + (longint'(1) << 15)) >>> 16);
      y = c0 + ((s1 * m + (longint'(1) << 15)) >>> 16);
      if (!fits(d, 20) || !fits(c3, 18) || !fits(c2, 18) || !fits(c1, 18) || !fits(s2, 18) ||
          !fits(s1, 18) || !fits(y, 17))
        farrow_wide = farrow_wide + 1;
      farrow_golden = y;
    end
  endfunction

  task automatic farrow_drive();
    integer n;
    pair_t golden;
    begin
      farrow_valid = ($urandom % 8) != 0;
      farrow_tag = $urandom;
      for (n = 0; n < 8; n = n + 1)
        farrow_h[n] = sample16();
      farrow_mu = unsigned_mu();
      if (farrow_valid) begin
        golden.i = farrow_golden($signed(farrow_h[0]), $signed(farrow_h[1]), $signed(farrow_h[2]),
                                 $signed(farrow_h[3]), farrow_mu);
        golden.q = farrow_golden($signed(farrow_h[4]), $signed(farrow_h[5]), $signed(farrow_h[6]),
                                 $signed(farrow_h[7]), farrow_mu);
        golden.tag = farrow_tag;
        farrow_queue[0].push_back(golden);
        farrow_queue[1].push_back(golden);
      end
    end
  endtask

  // ROTATOR
  reg                  rotator_valid = 1'b0;
  reg [TAG_WIDTH-1:0]  rotator_tag = 0;
  reg [16:0]           rotator_y_i = 0;
  reg [16:0]           rotator_y_q = 0;
  reg [31:0]           rotator_theta = 0;
  wire                 rotator_out_valid [0:1];
  wire [TAG_WIDTH-1:0] rotator_out_tag [0:1];
  wire [17:0]          rotator_r_i [0:1];
  wire [17:0]          rotator_r_q [0:1];
  pair_t               rotator_queue [0:1][$];
  integer              rotator_checks = 0;
  bit [3:0]            quadrant_seen = 0;

  generate
    for (variant = 0; variant < 2; variant = variant + 1) begin : g_rotator
      mcc_rotator #(.TAG_WIDTH(TAG_WIDTH), .MULT_STAGES(3 - variant)) u_rotator (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (rotator_valid),
        .in_tag    (rotator_tag),
        .in_y_i    (rotator_y_i),
        .in_y_q    (rotator_y_q),
        .in_theta  (rotator_theta[31:20]),
        .out_valid (rotator_out_valid[variant]),
        .out_tag   (rotator_out_tag[variant]),
        .out_r_i   (rotator_r_i[variant]),
        .out_r_q   (rotator_r_q[variant])
      );
    end
  endgenerate

  task automatic rotator_drive(input integer visit);
    longint q, k, s_k, s_mirror, sine, cosine, y_i, y_q;
    pair_t golden;
    begin
      rotator_valid = ($urandom % 8) != 0;
      rotator_tag = $urandom;
      rotator_y_i = pick_signed(17, $urandom % 10);
      rotator_y_q = pick_signed(17, $urandom % 10);
      case ($urandom % 4)
        0: rotator_theta = visit * 32'h00100000;
        1: rotator_theta = {$urandom % 4, 30'h3ff00000 | ($urandom % 32'h00100000)};
        default: rotator_theta = $urandom;
      endcase
      if (rotator_valid) begin
        q = rotator_theta[31:30];
        k = rotator_theta[29:20];
        quadrant_seen[q] = 1'b1;
        s_k = sine_word(k);
        s_mirror = sine_word(1023 - k);
        case (q)
          0: begin sine = s_k; cosine = s_mirror; end
          1: begin sine = s_mirror; cosine = -s_k; end
          2: begin sine = -s_k; cosine = -s_mirror; end
          default: begin sine = -s_mirror; cosine = s_k; end
        endcase
        y_i = $signed(rotator_y_i);
        y_q = $signed(rotator_y_q);
        golden.i = (y_i * cosine - y_q * sine + (longint'(1) << 15)) >>> 16;
        golden.q = (y_i * sine + y_q * cosine + (longint'(1) << 15)) >>> 16;
        golden.tag = rotator_tag;
        if (!fits(golden.i, 18) || !fits(golden.q, 18)) begin
          errors = errors + 1;
          $display("rotator: golden leaves 18 bits");
        end
        rotator_queue[0].push_back(golden);
        rotator_queue[1].push_back(golden);
      end
    end
  endtask

  // GAIN
  reg                  gain_valid = 1'b0;
  reg [TAG_WIDTH-1:0]  gain_tag = 0;
  reg [17:0]           gain_r_i = 0;
  reg [17:0]           gain_r_q = 0;
  reg [15:0]           gain_value = 0;
  wire                 gain_out_valid [0:1];
  wire [TAG_WIDTH-1:0] gain_out_tag [0:1];
  wire [17:0]          gain_z_i [0:1];
  wire [17:0]          gain_z_q [0:1];
  pair_t               gain_queue [0:1][$];
  integer              gain_checks = 0;

  generate
    for (variant = 0; variant < 2; variant = variant + 1) begin : g_gain
      mcc_gain #(.TAG_WIDTH(TAG_WIDTH), .MULT_STAGES(3 - variant)) u_gain (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (gain_valid),
        .in_tag    (gain_tag),
        .in_r_i    (gain_r_i),
        .in_r_q    (gain_r_q),
        .in_gain   (gain_value),
        .out_valid (gain_out_valid[variant]),
        .out_tag   (gain_out_tag[variant]),
        .out_z_i   (gain_z_i[variant]),
        .out_z_q   (gain_z_q[variant])
      );
    end
  endgenerate

  // The scaled sample stays inside 18 bits for every rotated sample except
  // -2^17 at gain -1.0, which the rotator cannot produce.
  function automatic longint rotated_sample();
    longint value;
    begin
      value = pick_signed(18, $urandom % 10);
      if (value == -(longint'(1) << 17))
        value = value + 1;
      rotated_sample = value;
    end
  endfunction

  task automatic gain_drive();
    pair_t golden;
    begin
      gain_valid = ($urandom % 8) != 0;
      gain_tag = $urandom;
      gain_r_i = rotated_sample();
      gain_r_q = rotated_sample();
      gain_value = pick_signed(16, $urandom % 8);
      if (gain_valid) begin
        golden.i = (longint'($signed(gain_r_i)) * longint'($signed(gain_value)) + (longint'(1) << 14)) >>> 15;
        golden.q = (longint'($signed(gain_r_q)) * longint'($signed(gain_value)) + (longint'(1) << 14)) >>> 15;
        golden.tag = gain_tag;
        gain_queue[0].push_back(golden);
        gain_queue[1].push_back(golden);
      end
    end
  endtask

  // SUMMER
  reg        summer_valid = 1'b0;
  reg [2:0]  summer_slot = 3'd0;
  reg [17:0] summer_z_i = 0;
  reg [17:0] summer_z_q = 0;
  wire [31:0] duc_data;
  wire        duc_valid;
  wire        saturated_toggle;
  longint     summer_sum_i = 0;
  longint     summer_sum_q = 0;
  pair_t      summer_queue [$];
  bit         clip_queue [$];
  integer     summer_checks = 0;
  integer     summer_clips = 0;
  integer     summer_mode = 0;
  reg [31:0]  duc_held = 0;
  reg         toggle_held = 1'b0;

  mcc_summer u_summer (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (summer_valid),
    .in_slot          (summer_slot),
    .in_z_i           (summer_z_i),
    .in_z_q           (summer_z_q),
    .duc_data         (duc_data),
    .duc_valid        (duc_valid),
    .saturated_toggle (saturated_toggle)
  );

  function automatic longint saturate(input longint value);
    saturate = value > 32767 ? 32767 : value < -32768 ? -32768 : value;
  endfunction

  function automatic longint scaled_sample();
    case (summer_mode)
      0: scaled_sample = 58000;
      1: scaled_sample = -58000;
      2: scaled_sample = ($urandom % 2) ? 131071 : -131072;
      default: scaled_sample = pick_signed(18, $urandom % 12) >>> (3 + $urandom % 3);
    endcase
  endfunction

  task automatic summer_drive();
    pair_t golden;
    begin
      summer_valid = ($urandom % 10) != 0;
      if (summer_valid) begin
        summer_z_i = scaled_sample();
        summer_z_q = scaled_sample();
        if (summer_slot == 3'd0) begin
          summer_sum_i = 0;
          summer_sum_q = 0;
        end
        summer_sum_i = summer_sum_i + $signed(summer_z_i);
        summer_sum_q = summer_sum_q + $signed(summer_z_q);
        if (summer_slot == 3'd5) begin
          golden.i = saturate(summer_sum_i);
          golden.q = saturate(summer_sum_q);
          golden.tag = 0;
          summer_queue.push_back(golden);
          clip_queue.push_back(golden.i != summer_sum_i || golden.q != summer_sum_q);
        end
      end else begin
        summer_z_i = $urandom;
        summer_z_q = $urandom;
      end
    end
  endtask

  always @(posedge clk) begin
    if (summer_valid) begin
      summer_slot <= summer_slot == 3'd5 ? 3'd0 : summer_slot + 3'd1;
      if (summer_slot == 3'd5)
        summer_mode <= $urandom % 6;
    end
  end

  // OUTPUT CHECKS
  task automatic check_pair(input string name, inout pair_t queue [$], input longint got_i,
                            input longint got_q, input longint got_tag, input integer width);
    pair_t golden;
    begin
      if (queue.size() == 0) begin
        errors = errors + 1;
        $display("%s: output with nothing expected", name);
      end else begin
        golden = queue.pop_front();
        if (wrap(got_i, width) != wrap(golden.i, width) || wrap(got_q, width) != wrap(golden.q, width) ||
            got_tag != golden.tag) begin
          errors = errors + 1;
          if (errors < 20)
            $display("%s: got %0d %0d tag %0h, expected %0d %0d tag %0h", name, $signed(got_i), $signed(got_q),
                     got_tag, golden.i, golden.q, golden.tag);
        end
      end
    end
  endtask

  integer v;

  always @(posedge clk) begin
    if (rst_n) begin
      for (v = 0; v < 2; v = v + 1) begin
        if (farrow_out_valid[v]) begin
          check_pair("farrow", farrow_queue[v], farrow_y_i[v], farrow_y_q[v], farrow_out_tag[v], 17);
          farrow_checks = farrow_checks + 1;
        end
        if (rotator_out_valid[v]) begin
          check_pair("rotator", rotator_queue[v], rotator_r_i[v], rotator_r_q[v], rotator_out_tag[v], 18);
          rotator_checks = rotator_checks + 1;
        end
        if (gain_out_valid[v]) begin
          check_pair("gain", gain_queue[v], gain_z_i[v], gain_z_q[v], gain_out_tag[v], 18);
          gain_checks = gain_checks + 1;
        end
      end
      if (duc_valid) begin
        check_pair("summer", summer_queue, duc_data[31:16], duc_data[15:0], 0, 16);
        if (saturated_toggle != (toggle_held ^ clip_queue.pop_front())) begin
          errors = errors + 1;
          $display("summer: saturated_toggle wrong");
        end
        summer_clips = summer_clips + (saturated_toggle != toggle_held);
        summer_checks = summer_checks + 1;
        duc_held <= duc_data;
        toggle_held <= saturated_toggle;
      end else if (duc_data != duc_held || saturated_toggle != toggle_held) begin
        errors = errors + 1;
        $display("summer: outputs changed without duc_valid");
      end
    end
  end

  // RESET VALUES
  task automatic check_reset_values();
    begin
      if (duc_valid !== 1'b0 || duc_data !== 32'd0 || saturated_toggle !== 1'b0) begin
        errors = errors + 1;
        $display("summer: outputs not cleared in reset");
      end
      for (v = 0; v < 2; v = v + 1)
        if (farrow_out_valid[v] !== 1'b0 || rotator_out_valid[v] !== 1'b0 || gain_out_valid[v] !== 1'b0) begin
          errors = errors + 1;
          $display("valid not cleared in reset");
        end
    end
  endtask

  // SEQUENCE
  integer visit;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (v = 0; v < 8; v = v + 1)
      farrow_h[v] = 0;
    repeat (4) @(posedge clk);
    #1;
    check_reset_values();
    rst_n = 1'b1;
    for (visit = 0; visit < VISITS; visit = visit + 1) begin
      @(negedge clk);
      mult_a = pick_signed(18, $urandom % 8);
      mult_b = pick_signed(17, $urandom % 8);
      farrow_drive();
      rotator_drive(visit);
      gain_drive();
      summer_drive();
    end
    @(negedge clk);
    farrow_valid = 1'b0;
    rotator_valid = 1'b0;
    gain_valid = 1'b0;
    summer_valid = 1'b0;
    repeat (40) @(posedge clk);

    for (v = 0; v < 2; v = v + 1)
      if (farrow_queue[v].size() != 0 || rotator_queue[v].size() != 0 || gain_queue[v].size() != 0) begin
        errors = errors + 1;
        $display("outputs missing at the end");
      end
    if (summer_queue.size() != 0) begin
      errors = errors + 1;
      $display("summer: outputs missing at the end");
    end
    if (quadrant_seen != 4'hf || summer_clips == 0 || farrow_wide != 0) begin
      errors = errors + 1;
      $display("coverage: quadrants %b, clipped sums %0d, out-of-width Farrow values %0d",
               quadrant_seen, summer_clips, farrow_wide);
    end

    rst_n = 1'b0;
    #1;
    check_reset_values();

    $display("RESULT mult checks %0d", mult_checks);
    $display("RESULT farrow checks %0d", farrow_checks);
    $display("RESULT rotator checks %0d", rotator_checks);
    $display("RESULT gain checks %0d", gain_checks);
    $display("RESULT summer checks %0d clipped %0d", summer_checks, summer_clips);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL errors %0d", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(10.0 * VISITS * 7.2727);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
