// RS(30,26) decoder from syndromes: closed-form locator for up to two errors, Chien search and Forney.
module rs_dec (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        clear,            // drop the codeword in progress
  input  wire        start,            // at least 7 cycles apart
  input  wire [39:0] syndrome,         // S_i in bits [10i+9:10i], roots alpha^0..alpha^3
  output reg         result_valid,
  output reg         result_bad,       // more errors than the code corrects
  output reg         result_corrected, // one or two symbols were corrected
  output reg  [4:0]  error_position_1, // power of x of the symbol in error
  output reg  [9:0]  error_value_1,    // zero when there is no such error
  output reg  [4:0]  error_position_2,
  output reg  [9:0]  error_value_2
);

  // SEQUENCE
  // start, products, locator, six Chien steps (five positions each, inverse alongside), Forney
  reg       products_step;
  reg       locator_step;
  reg       chien_active;
  reg [2:0] chien_step;
  reg       forney_step;

  always @(posedge core_clk) begin
    if (!rst_n || clear) begin
      products_step <= 1'b0;
      locator_step <= 1'b0;
      chien_active <= 1'b0;
      chien_step <= 3'd0;
      forney_step <= 1'b0;
    end else begin
      products_step <= start;
      locator_step <= products_step;
      if (locator_step) begin
        chien_active <= 1'b1;
        chien_step <= 3'd0;
      end else if (chien_active) begin
        chien_active <= chien_step != 3'd5;
        chien_step <= chien_step + 3'd1;
      end
      forney_step <= chien_active && chien_step == 3'd5;
    end
  end

  // STAGE CLOCKS
  wire syndrome_clk;
  wire products_clk;
  wire locator_clk;
  wire chien_clk;
  wire root_clk;
  wire result_clk;

  clock_gate u_syndrome_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  clock_gate u_products_gate (
    .clk         (core_clk),
    .enable      (products_step),
    .test_enable (scan_en),
    .gated_clk   (products_clk)
  );

  clock_gate u_locator_gate (
    .clk         (core_clk),
    .enable      (locator_step),
    .test_enable (scan_en),
    .gated_clk   (locator_clk)
  );

  clock_gate u_chien_gate (
    .clk         (core_clk),
    .enable      (locator_step || chien_active),
    .test_enable (scan_en),
    .gated_clk   (chien_clk)
  );

  clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (chien_active),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (forney_step),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // SYNDROMES
  reg [9:0] s0;
  reg [9:0] s1;
  reg [9:0] s2;
  reg [9:0] s3;

  always @(posedge syndrome_clk) begin
    s0 <= syndrome[9:0];
    s1 <= syndrome[19:10];
    s2 <= syndrome[29:20];
    s3 <= syndrome[39:30];
  end

  // LOCATOR PRODUCTS
  // Two multipliers over two cycles: S0*S2 and S1*S3, then S1*S2 and S0*S3.
  wire [9:0] product_left;
  wire [9:0] product_right;
  wire [9:0] s1_squared;
  wire [9:0] s2_squared;

  gf1024_mul u_product_left (
    .a (products_step ? s0 : s1),
    .b (s2),
    .y (product_left)
  );

  gf1024_mul u_product_right (
    .a (products_step ? s1 : s0),
    .b (s3),
    .y (product_right)
  );

  gf1024_square #(.COUNT(1)) u_s1_squared (.a(s1), .y(s1_squared));
  gf1024_square #(.COUNT(1)) u_s2_squared (.a(s2), .y(s2_squared));

  reg [9:0] determinant;
  reg [9:0] quadratic;

  always @(posedge products_clk) begin
    determinant <= s1_squared ^ product_left;
    quadratic <= s2_squared ^ product_right;
  end

  // LOCATOR
  // Two errors: sigma = det + (S1 S2 + S0 S3) x + (S2^2 + S1 S3) x^2, with det = S1^2 + S0 S2.
  // One error (det = 0): sigma = S0 + S1 x, which also needs S2^2 = S1 S3.
  wire two_errors = determinant != 10'd0;

  reg [9:0] sigma0;
  reg [9:0] sigma1;
  reg [9:0] sigma2;
  reg [9:0] chien_s0;
  reg [9:0] chien_s1;
  reg       mode_two;
  reg       one_consistent;
  reg       no_error;

  always @(posedge locator_clk) begin
    sigma0 <= two_errors ? determinant : s0;
    sigma1 <= two_errors ? product_left ^ product_right : s1;
    sigma2 <= two_errors ? quadratic : 10'd0;
    chien_s0 <= s0;
    chien_s1 <= s1;
    mode_two <= two_errors;
    one_consistent <= quadratic == 10'd0;
    no_error <= {s0, s1, s2, s3} == 40'd0;
  end

  // CHIEN SEARCH
  // Position e is a root when sigma0 alpha^2e + sigma1 alpha^e + sigma2 = 0. Each lane also forms
  // the Forney numerator S0 alpha^e + S1.
  reg  [9:0] chien_square_term;
  reg  [9:0] chien_linear_term;
  reg  [9:0] chien_numerator_term;
  wire [9:0] square_stepped;
  wire [9:0] linear_stepped;
  wire [9:0] numerator_stepped;
  wire [49:0] lane_value;
  wire [49:0] lane_numerator;

  gf1024_cmul #(.POWER(10)) u_square_step (.a(chien_square_term), .y(square_stepped));
  gf1024_cmul #(.POWER(5))  u_linear_step (.a(chien_linear_term), .y(linear_stepped));
  gf1024_cmul #(.POWER(5))  u_numerator_step (.a(chien_numerator_term), .y(numerator_stepped));

  genvar lane;
  generate
    for (lane = 0; lane < 5; lane = lane + 1) begin : g_lane
      wire [9:0] square_term;
      wire [9:0] linear_term;
      wire [9:0] numerator_term;

      gf1024_cmul #(.POWER(2 * lane)) u_square (.a(chien_square_term), .y(square_term));
      gf1024_cmul #(.POWER(lane))     u_linear (.a(chien_linear_term), .y(linear_term));
      gf1024_cmul #(.POWER(lane))     u_numerator (.a(chien_numerator_term), .y(numerator_term));

      assign lane_value[10 * lane +: 10] = square_term ^ linear_term ^ sigma2;
      assign lane_numerator[10 * lane +: 10] = numerator_term ^ chien_s1;
    end
  endgenerate

  always @(posedge chien_clk) begin
    if (locator_step) begin
      chien_square_term <= two_errors ? determinant : s0;
      chien_linear_term <= two_errors ? product_left ^ product_right : s1;
      chien_numerator_term <= s0;
    end else begin
      chien_square_term <= square_stepped;
      chien_linear_term <= linear_stepped;
      chien_numerator_term <= numerator_stepped;
    end
  end

  // ROOT CAPTURE
  // The first two roots are kept with their numerators. The count saturates at three.
  reg  [1:0] root_count;
  reg  [4:0] root_position_1;
  reg  [9:0] root_numerator_1;
  reg  [4:0] root_position_2;
  reg  [9:0] root_numerator_2;

  reg  [1:0] count_next;
  reg  [4:0] position_1_next;
  reg  [9:0] numerator_1_next;
  reg  [4:0] position_2_next;
  reg  [9:0] numerator_2_next;
  wire [4:0] base_position = {chien_step, 2'b00} + {2'b00, chien_step};
  integer k;

  always @(*) begin
    count_next = root_count;
    position_1_next = root_position_1;
    numerator_1_next = root_numerator_1;
    position_2_next = root_position_2;
    numerator_2_next = root_numerator_2;
    for (k = 0; k < 5; k = k + 1) begin
      if (lane_value[10 * k +: 10] == 10'd0) begin
        if (count_next == 2'd0) begin
          position_1_next = base_position + k[4:0];
          numerator_1_next = lane_numerator[10 * k +: 10];
        end
        if (count_next == 2'd1) begin
          position_2_next = base_position + k[4:0];
          numerator_2_next = lane_numerator[10 * k +: 10];
        end
        if (count_next != 2'd3)
          count_next = count_next + 2'd1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (locator_step)
      root_count <= 2'd0;
    else if (chien_active)
      root_count <= count_next;
  end

  always @(posedge root_clk) begin
    root_position_1 <= position_1_next;
    root_numerator_1 <= numerator_1_next;
    root_position_2 <= position_2_next;
    root_numerator_2 <= numerator_2_next;
  end

  // INVERSE
  // Itoh-Tsujii for sigma1^-1 = sigma1^1022, finished as sigma0 / sigma1:
  // a^3, a^15, a^255, a^511, then (a^511)^2 * sigma0.
  reg  [9:0] power;
  reg  [9:0] ratio;
  reg  [9:0] inverse_left;
  reg  [9:0] inverse_right;
  wire [9:0] inverse_product;
  wire [9:0] sigma1_squared;
  wire [9:0] power_squared;
  wire [9:0] power_fourth;
  wire [9:0] power_sixteenth;

  gf1024_square #(.COUNT(1)) u_sigma1_squared (.a(sigma1), .y(sigma1_squared));
  gf1024_square #(.COUNT(1)) u_power_squared (.a(power), .y(power_squared));
  gf1024_square #(.COUNT(2)) u_power_fourth (.a(power), .y(power_fourth));
  gf1024_square #(.COUNT(4)) u_power_sixteenth (.a(power), .y(power_sixteenth));

  always @(*) begin
    case (chien_step)
      3'd0: begin
        inverse_left = sigma1_squared;
        inverse_right = sigma1;
      end
      3'd1: begin
        inverse_left = power_fourth;
        inverse_right = power;
      end
      3'd2: begin
        inverse_left = power_sixteenth;
        inverse_right = power;
      end
      3'd3: begin
        inverse_left = power_squared;
        inverse_right = sigma1;
      end
      default: begin
        inverse_left = power_squared;
        inverse_right = sigma0;
      end
    endcase
  end

  gf1024_mul u_inverse (
    .a (inverse_left),
    .b (inverse_right),
    .y (inverse_product)
  );

  always @(posedge core_clk) begin
    if (chien_active && chien_step != 3'd4)
      power <= inverse_product;
    if (chien_active && chien_step == 3'd4)
      ratio <= inverse_product;
  end

  // FORNEY
  // Error value Y = (S0 X + S1) sigma0 / sigma1 + S0 at X = alpha^e.
  wire [9:0] scaled_1;
  wire [9:0] scaled_2;

  gf1024_mul u_forney_1 (.a(root_numerator_1), .b(ratio), .y(scaled_1));
  gf1024_mul u_forney_2 (.a(root_numerator_2), .b(ratio), .y(scaled_2));

  wire correctable = mode_two ? root_count == 2'd2 : one_consistent && root_count == 2'd1;
  wire apply = correctable && !no_error;

  always @(posedge core_clk) begin
    if (!rst_n || clear)
      result_valid <= 1'b0;
    else
      result_valid <= forney_step;
  end

  always @(posedge result_clk) begin
    result_bad <= !correctable && !no_error;
    result_corrected <= apply;
    error_position_1 <= root_position_1;
    error_value_1 <= apply ? scaled_1 ^ chien_s0 : 10'd0;
    error_position_2 <= root_position_2;
    error_value_2 <= apply && mode_two ? scaled_2 ^ chien_s0 : 10'd0;
  end

endmodule
