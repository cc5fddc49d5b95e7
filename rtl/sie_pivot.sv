// ------------------------------------------------------------------
// sie_pivot.sv   Reciprocal square root and write-back scale
// ------------------------------------------------------------------

module sie_pivot (
    input  logic        clk,
    input  logic        reset,

    input  logic        pivot_valid,
    input  logic [39:0] pivot_d,
    input  logic [3:0]  pivot_row,
    input  logic [15:0] pivot_load,
    input  logic [2:0]  pivot_shift,

    output logic        rs_valid,
    output logic [15:0] rs_value,
    output logic [3:0]  rs_row,
    output logic        rs_floored,

    input  logic        scale_valid,
    input  logic [31:0] scale_t,
    input  logic [15:0] scale_rs,
    input  logic [3:0]  scale_round,

    output logic        scale_result_valid,
    output logic [31:0] scale_result
);

    // ------------------------------------------------------------------
    // Quotient in units of 2^-16, with the floor
    // ------------------------------------------------------------------

    // rnd(d, 12) is the upper bits plus one when the dropped bits reach
    // one half, or pass it for a negative d. q16 <= 2 load is then
    // upper + round <= 2 load, compared without the sum, and only the
    // lower 18 bits of the sum are kept.
    logic signed [27:0] d_upper;
    logic               round_up;
    logic signed [28:0] floor_limit;
    logic signed [28:0] quotient_wide;
    logic [17:0]        quotient_low;
    logic               below_floor;
    logic               floor_valid;
    logic [17:0]        floor_value;
    logic               floor_flag;
    logic [3:0]         floor_row;
    logic [2:0]         floor_shift;

    assign d_upper       = pivot_d[39:12];
    assign round_up      = pivot_d[11] && (!pivot_d[39] || (pivot_d[10:0] != 11'd0));
    assign floor_limit   = {12'd0, pivot_load, 1'b0};
    assign quotient_wide = 29'(d_upper);
    assign quotient_low  = d_upper[17:0] + {17'd0, round_up};
    assign below_floor   = round_up ? (quotient_wide < floor_limit) : (quotient_wide <= floor_limit);

    always_ff @(posedge clk) begin
        if (reset) begin
            floor_valid <= 1'b0;
        end else begin
            floor_valid <= pivot_valid;
        end
    end

    always_ff @(posedge clk) begin
        floor_value <= below_floor ? floor_limit[17:0] : quotient_low;
        floor_flag  <= below_floor;
        floor_row   <= pivot_row;
        floor_shift <= pivot_shift;
    end
    // ------------------------------------------------------------------
    // Mantissa between 2^16 and 2^18
    // ------------------------------------------------------------------

    logic [3:0]  pairs;
    logic        mantissa_valid;
    logic [17:0] mantissa;
    logic [3:0]  mantissa_pairs;
    logic        mantissa_floor;
    logic [3:0]  mantissa_row;
    logic [2:0]  mantissa_shift;

    always_comb begin
        casez (floor_value)
            18'b1?_????_????_????_???? : pairs = 4'd0;
            18'b01_????_????_????_???? : pairs = 4'd0;
            18'b00_1???_????_????_???? : pairs = 4'd1;
            18'b00_01??_????_????_???? : pairs = 4'd1;
            18'b00_001?_????_????_???? : pairs = 4'd2;
            18'b00_0001_????_????_???? : pairs = 4'd2;
            18'b00_0000_1???_????_???? : pairs = 4'd3;
            18'b00_0000_01??_????_???? : pairs = 4'd3;
            18'b00_0000_001?_????_???? : pairs = 4'd4;
            18'b00_0000_0001_????_???? : pairs = 4'd4;
            18'b00_0000_0000_1???_???? : pairs = 4'd5;
            18'b00_0000_0000_01??_???? : pairs = 4'd5;
            18'b00_0000_0000_001?_???? : pairs = 4'd6;
            18'b00_0000_0000_0001_???? : pairs = 4'd6;
            18'b00_0000_0000_0000_1??? : pairs = 4'd7;
            18'b00_0000_0000_0000_01?? : pairs = 4'd7;
            default                    : pairs = 4'd8;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            mantissa_valid <= 1'b0;
        end else begin
            mantissa_valid <= floor_valid;
        end
    end

    always_ff @(posedge clk) begin
        mantissa       <= floor_value << {pairs, 1'b0};
        mantissa_pairs <= pairs;
        mantissa_floor <= floor_flag;
        mantissa_row   <= floor_row;
        mantissa_shift <= floor_shift;
    end

    // ------------------------------------------------------------------
    // Seed table
    // ------------------------------------------------------------------

    logic [6:0]  seed_index;
    logic [15:0] seed;
    logic [15:0] seed_square;
    logic        y0_valid;
    logic [15:0] y0;
    logic [15:0] y2;
    logic [17:0] y0_mantissa;
    logic [3:0]  y0_pairs;
    logic        y0_floor;
    logic [3:0]  y0_row;
    logic [2:0]  y0_shift;

    assign seed_index = mantissa[17] ? {1'b1, mantissa[16:11]} : {1'b0, mantissa[15:10]};

    always_comb begin
        case (seed_index)
            7'd0 : seed = 16'd65281;
            7'd1 : seed = 16'd64781;
            7'd2 : seed = 16'd64292;
            7'd3 : seed = 16'd63814;
            7'd4 : seed = 16'd63347;
            7'd5 : seed = 16'd62889;
            7'd6 : seed = 16'd62442;
            7'd7 : seed = 16'd62004;
            7'd8 : seed = 16'd61575;
            7'd9 : seed = 16'd61154;
            7'd10 : seed = 16'd60742;
            7'd11 : seed = 16'd60339;
            7'd12 : seed = 16'd59943;
            7'd13 : seed = 16'd59555;
            7'd14 : seed = 16'd59175;
            7'd15 : seed = 16'd58801;
            7'd16 : seed = 16'd58435;
            7'd17 : seed = 16'd58075;
            7'd18 : seed = 16'd57722;
            7'd19 : seed = 16'd57376;
            7'd20 : seed = 16'd57035;
            7'd21 : seed = 16'd56700;
            7'd22 : seed = 16'd56372;
            7'd23 : seed = 16'd56049;
            7'd24 : seed = 16'd55731;
            7'd25 : seed = 16'd55419;
            7'd26 : seed = 16'd55112;
            7'd27 : seed = 16'd54810;
            7'd28 : seed = 16'd54513;
            7'd29 : seed = 16'd54221;
            7'd30 : seed = 16'd53933;
            7'd31 : seed = 16'd53650;
            7'd32 : seed = 16'd53371;
            7'd33 : seed = 16'd53097;
            7'd34 : seed = 16'd52826;
            7'd35 : seed = 16'd52560;
            7'd36 : seed = 16'd52298;
            7'd37 : seed = 16'd52040;
            7'd38 : seed = 16'd51785;
            7'd39 : seed = 16'd51535;
            7'd40 : seed = 16'd51288;
            7'd41 : seed = 16'd51044;
            7'd42 : seed = 16'd50804;
            7'd43 : seed = 16'd50567;
            7'd44 : seed = 16'd50333;
            7'd45 : seed = 16'd50103;
            7'd46 : seed = 16'd49876;
            7'd47 : seed = 16'd49652;
            7'd48 : seed = 16'd49430;
            7'd49 : seed = 16'd49212;
            7'd50 : seed = 16'd48997;
            7'd51 : seed = 16'd48784;
            7'd52 : seed = 16'd48574;
            7'd53 : seed = 16'd48367;
            7'd54 : seed = 16'd48163;
            7'd55 : seed = 16'd47961;
            7'd56 : seed = 16'd47761;
            7'd57 : seed = 16'd47564;
            7'd58 : seed = 16'd47370;
            7'd59 : seed = 16'd47178;
            7'd60 : seed = 16'd46988;
            7'd61 : seed = 16'd46800;
            7'd62 : seed = 16'd46615;
            7'd63 : seed = 16'd46432;
            7'd64 : seed = 16'd46161;
            7'd65 : seed = 16'd45807;
            7'd66 : seed = 16'd45462;
            7'd67 : seed = 16'd45124;
            7'd68 : seed = 16'd44793;
            7'd69 : seed = 16'd44470;
            7'd70 : seed = 16'd44153;
            7'd71 : seed = 16'd43843;
            7'd72 : seed = 16'd43540;
            7'd73 : seed = 16'd43243;
            7'd74 : seed = 16'd42951;
            7'd75 : seed = 16'd42666;
            7'd76 : seed = 16'd42386;
            7'd77 : seed = 16'd42112;
            7'd78 : seed = 16'd41843;
            7'd79 : seed = 16'd41579;
            7'd80 : seed = 16'd41320;
            7'd81 : seed = 16'd41065;
            7'd82 : seed = 16'd40816;
            7'd83 : seed = 16'd40571;
            7'd84 : seed = 16'd40330;
            7'd85 : seed = 16'd40093;
            7'd86 : seed = 16'd39861;
            7'd87 : seed = 16'd39632;
            7'd88 : seed = 16'd39408;
            7'd89 : seed = 16'd39187;
            7'd90 : seed = 16'd38970;
            7'd91 : seed = 16'd38756;
            7'd92 : seed = 16'd38546;
            7'd93 : seed = 16'd38340;
            7'd94 : seed = 16'd38136;
            7'd95 : seed = 16'd37936;
            7'd96 : seed = 16'd37739;
            7'd97 : seed = 16'd37545;
            7'd98 : seed = 16'd37354;
            7'd99 : seed = 16'd37166;
            7'd100 : seed = 16'd36980;
            7'd101 : seed = 16'd36798;
            7'd102 : seed = 16'd36618;
            7'd103 : seed = 16'd36441;
            7'd104 : seed = 16'd36266;
            7'd105 : seed = 16'd36093;
            7'd106 : seed = 16'd35924;
            7'd107 : seed = 16'd35756;
            7'd108 : seed = 16'd35591;
            7'd109 : seed = 16'd35428;
            7'd110 : seed = 16'd35267;
            7'd111 : seed = 16'd35109;
            7'd112 : seed = 16'd34953;
            7'd113 : seed = 16'd34798;
            7'd114 : seed = 16'd34646;
            7'd115 : seed = 16'd34496;
            7'd116 : seed = 16'd34347;
            7'd117 : seed = 16'd34201;
            7'd118 : seed = 16'd34056;
            7'd119 : seed = 16'd33913;
            7'd120 : seed = 16'd33772;
            7'd121 : seed = 16'd33633;
            7'd122 : seed = 16'd33496;
            7'd123 : seed = 16'd33360;
            7'd124 : seed = 16'd33225;
            7'd125 : seed = 16'd33093;
            7'd126 : seed = 16'd32962;
            7'd127 : seed = 16'd32832;
        endcase
    end

    // Entry k also holds y2 = rnd(y0 x y0, 16) of its seed, which saves the
    // squaring multiplier and one stage
    always_comb begin
        case (seed_index)
            7'd0 : seed_square = 16'd65027;
            7'd1 : seed_square = 16'd64035;
            7'd2 : seed_square = 16'd63072;
            7'd3 : seed_square = 16'd62137;
            7'd4 : seed_square = 16'd61231;
            7'd5 : seed_square = 16'd60349;
            7'd6 : seed_square = 16'd59494;
            7'd7 : seed_square = 16'd58662;
            7'd8 : seed_square = 16'd57853;
            7'd9 : seed_square = 16'd57065;
            7'd10 : seed_square = 16'd56299;
            7'd11 : seed_square = 16'd55554;
            7'd12 : seed_square = 16'd54827;
            7'd13 : seed_square = 16'd54120;
            7'd14 : seed_square = 16'd53431;
            7'd15 : seed_square = 16'd52758;
            7'd16 : seed_square = 16'd52103;
            7'd17 : seed_square = 16'd51463;
            7'd18 : seed_square = 16'd50840;
            7'd19 : seed_square = 16'd50232;
            7'd20 : seed_square = 16'd49637;
            7'd21 : seed_square = 16'd49055;
            7'd22 : seed_square = 16'd48489;
            7'd23 : seed_square = 16'd47935;
            7'd24 : seed_square = 16'd47393;
            7'd25 : seed_square = 16'd46864;
            7'd26 : seed_square = 16'd46346;
            7'd27 : seed_square = 16'd45839;
            7'd28 : seed_square = 16'd45344;
            7'd29 : seed_square = 16'd44860;
            7'd30 : seed_square = 16'd44384;
            7'd31 : seed_square = 16'd43920;
            7'd32 : seed_square = 16'd43464;
            7'd33 : seed_square = 16'd43019;
            7'd34 : seed_square = 16'd42581;
            7'd35 : seed_square = 16'd42153;
            7'd36 : seed_square = 16'd41734;
            7'd37 : seed_square = 16'd41323;
            7'd38 : seed_square = 16'd40919;
            7'd39 : seed_square = 16'd40525;
            7'd40 : seed_square = 16'd40138;
            7'd41 : seed_square = 16'd39757;
            7'd42 : seed_square = 16'd39384;
            7'd43 : seed_square = 16'd39017;
            7'd44 : seed_square = 16'd38657;
            7'd45 : seed_square = 16'd38304;
            7'd46 : seed_square = 16'd37958;
            7'd47 : seed_square = 16'd37618;
            7'd48 : seed_square = 16'd37282;
            7'd49 : seed_square = 16'd36954;
            7'd50 : seed_square = 16'd36632;
            7'd51 : seed_square = 16'd36314;
            7'd52 : seed_square = 16'd36002;
            7'd53 : seed_square = 16'd35696;
            7'd54 : seed_square = 16'd35395;
            7'd55 : seed_square = 16'd35099;
            7'd56 : seed_square = 16'd34807;
            7'd57 : seed_square = 16'd34520;
            7'd58 : seed_square = 16'd34239;
            7'd59 : seed_square = 16'd33962;
            7'd60 : seed_square = 16'd33689;
            7'd61 : seed_square = 16'd33420;
            7'd62 : seed_square = 16'd33157;
            7'd63 : seed_square = 16'd32897;
            7'd64 : seed_square = 16'd32514;
            7'd65 : seed_square = 16'd32017;
            7'd66 : seed_square = 16'd31537;
            7'd67 : seed_square = 16'd31070;
            7'd68 : seed_square = 16'd30615;
            7'd69 : seed_square = 16'd30175;
            7'd70 : seed_square = 16'd29747;
            7'd71 : seed_square = 16'd29331;
            7'd72 : seed_square = 16'd28927;
            7'd73 : seed_square = 16'd28533;
            7'd74 : seed_square = 16'd28149;
            7'd75 : seed_square = 16'd27777;
            7'd76 : seed_square = 16'd27414;
            7'd77 : seed_square = 16'd27060;
            7'd78 : seed_square = 16'd26716;
            7'd79 : seed_square = 16'd26380;
            7'd80 : seed_square = 16'd26052;
            7'd81 : seed_square = 16'd25731;
            7'd82 : seed_square = 16'd25420;
            7'd83 : seed_square = 16'd25116;
            7'd84 : seed_square = 16'd24819;
            7'd85 : seed_square = 16'd24528;
            7'd86 : seed_square = 16'd24245;
            7'd87 : seed_square = 16'd23967;
            7'd88 : seed_square = 16'd23697;
            7'd89 : seed_square = 16'd23432;
            7'd90 : seed_square = 16'd23173;
            7'd91 : seed_square = 16'd22919;
            7'd92 : seed_square = 16'd22671;
            7'd93 : seed_square = 16'd22430;
            7'd94 : seed_square = 16'd22192;
            7'd95 : seed_square = 16'd21960;
            7'd96 : seed_square = 16'd21732;
            7'd97 : seed_square = 16'd21509;
            7'd98 : seed_square = 16'd21291;
            7'd99 : seed_square = 16'd21077;
            7'd100 : seed_square = 16'd20867;
            7'd101 : seed_square = 16'd20662;
            7'd102 : seed_square = 16'd20460;
            7'd103 : seed_square = 16'd20263;
            7'd104 : seed_square = 16'd20069;
            7'd105 : seed_square = 16'd19878;
            7'd106 : seed_square = 16'd19692;
            7'd107 : seed_square = 16'd19508;
            7'd108 : seed_square = 16'd19329;
            7'd109 : seed_square = 16'd19152;
            7'd110 : seed_square = 16'd18978;
            7'd111 : seed_square = 16'd18809;
            7'd112 : seed_square = 16'd18642;
            7'd113 : seed_square = 16'd18477;
            7'd114 : seed_square = 16'd18316;
            7'd115 : seed_square = 16'd18158;
            7'd116 : seed_square = 16'd18001;
            7'd117 : seed_square = 16'd17848;
            7'd118 : seed_square = 16'd17697;
            7'd119 : seed_square = 16'd17549;
            7'd120 : seed_square = 16'd17403;
            7'd121 : seed_square = 16'd17260;
            7'd122 : seed_square = 16'd17120;
            7'd123 : seed_square = 16'd16981;
            7'd124 : seed_square = 16'd16844;
            7'd125 : seed_square = 16'd16711;
            7'd126 : seed_square = 16'd16579;
            7'd127 : seed_square = 16'd16448;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            y0_valid <= 1'b0;
        end else begin
            y0_valid <= mantissa_valid;
        end
    end

    always_ff @(posedge clk) begin
        y0          <= seed;
        y2          <= seed_square;
        y0_mantissa <= mantissa;
        y0_pairs    <= mantissa_pairs;
        y0_floor    <= mantissa_floor;
        y0_row      <= mantissa_row;
        y0_shift    <= mantissa_shift;
    end

    // ------------------------------------------------------------------
    // Newton step
    // ------------------------------------------------------------------

    // Widths follow from y0 <= 65281, so y2 stays below 2^16 and v below
    // 2^18. Each product is reduced to two words in one stage and added in
    // the next. Bits 4 to 0 of the carry word are always zero, so those of
    // the sum word never carry into v and are not kept.
    logic [1:0][35:0] v_words;
    logic             v_sum_valid;
    logic [1:0][35:5] v_sum;
    logic [15:0]      v_sum_seed;
    logic [3:0]       v_sum_pairs;
    logic             v_sum_floor;
    logic [3:0]       v_sum_row;
    logic [2:0]       v_sum_shift;

    assign v_words = booth_product(booth_digits({2'd0, y2}, 1'b0), {1'b0, y0_mantissa}, 36'd32768);

    always_ff @(posedge clk) begin
        if (reset) begin
            v_sum_valid <= 1'b0;
        end else begin
            v_sum_valid <= y0_valid;
        end
    end

    always_ff @(posedge clk) begin
        v_sum[0]    <= v_words[0][35:5];
        v_sum[1]    <= v_words[1][35:5];
        v_sum_seed  <= y0;
        v_sum_pairs <= y0_pairs;
        v_sum_floor <= y0_floor;
        v_sum_row   <= y0_row;
        v_sum_shift <= y0_shift;
    end

    logic [35:0] v_total;
    logic        v_valid;
    logic [17:0] v;
    logic [17:0] v_triple;
    logic [17:0] v_triple_above;
    logic [15:1] v_seed;
    logic [3:0]  v_pairs;
    logic        v_floor;
    logic [3:0]  v_row;
    logic [2:0]  v_shift;

    assign v_total = prefix_sum({v_sum[0], 5'd0}, {v_sum[1], 5'd0});

    always_ff @(posedge clk) begin
        if (reset) begin
            v_valid <= 1'b0;
        end else begin
            v_valid <= v_sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        v              <= v_total[33:16];
        v_triple       <= {2'd0, v_sum_seed} + {1'b0, v_sum_seed, 1'b0};
        v_triple_above <= {2'd0, v_sum_seed} + {1'b0, v_sum_seed, 1'b1};
        v_seed         <= v_sum_seed[15:1];
        v_pairs        <= v_sum_pairs;
        v_floor        <= v_sum_floor;
        v_row          <= v_sum_row;
        v_shift        <= v_sum_shift;
    end

    // y0 x (3 x 2^16 - v) is taken as 3 y0 x 2^16 plus y0 x v negated. Its
    // sign is that of 3 x 2^16 - v, so the bias of rnd(., 17), 2^16 less one
    // for a negative product, joins 3 y0 x 2^16 in one addend.
    logic        correction_negative;
    logic [35:0] correction_addend;

    assign correction_negative = (v > 18'd196608);
    assign correction_addend   = correction_negative ? {2'd0, v_triple, 16'hffff} : {2'd0, v_triple_above, 16'h0000};

    // As for v, bits 1 and 0 of the sum word never carry into the result
    logic [1:0][35:0] correction_words;
    logic             correction_sum_valid;
    logic [1:0][35:2] correction_sum;
    logic [3:0]       correction_sum_pairs;
    logic             correction_sum_floor;
    logic [3:0]       correction_sum_row;
    logic [2:0]       correction_sum_shift;

    // Bit 0 of the seed is bit 0 of v_triple, so v_seed holds only the bits above it
    assign correction_words = booth_product(booth_digits({2'd0, v_seed, v_triple[0]}, 1'b1), {1'b0, v}, correction_addend);

    always_ff @(posedge clk) begin
        if (reset) begin
            correction_sum_valid <= 1'b0;
        end else begin
            correction_sum_valid <= v_valid;
        end
    end

    always_ff @(posedge clk) begin
        correction_sum[0]    <= correction_words[0][35:2];
        correction_sum[1]    <= correction_words[1][35:2];
        correction_sum_pairs <= v_pairs;
        correction_sum_floor <= v_floor;
        correction_sum_row   <= v_row;
        correction_sum_shift <= v_shift;
    end

    // The exponent 1 + s + u runs from 1 + 0 - 8 to 1 + 4, and u is minus
    // the number of bit pairs that the mantissa was shifted left. Its shifts
    // are decoded here, a stage ahead of their use.
    logic signed [35:0] correction_total;
    logic signed [5:0]  exponent;
    logic               correction_valid;
    logic signed [18:0] correction_rounded;
    logic               correction_raise;
    logic [3:0]         correction_right;
    logic [3:0]         correction_left;
    logic               correction_floor;
    logic [3:0]         correction_row;

    assign correction_total = prefix_sum({correction_sum[0], 2'd0}, {correction_sum[1], 2'd0});
    assign exponent         = 6'sd1 + $signed({3'd0, correction_sum_shift}) - $signed({2'd0, correction_sum_pairs});

    always_ff @(posedge clk) begin
        if (reset) begin
            correction_valid <= 1'b0;
        end else begin
            correction_valid <= correction_sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        correction_rounded <= correction_total[35:17];
        correction_raise   <= exponent[5];
        correction_right   <= exponent[5] ? 4'd0 : exponent[3:0];
        correction_left    <= exponent[5] ? 4'(-exponent) : 4'd0;
        correction_floor   <= correction_sum_floor;
        correction_row     <= correction_sum_row;
    end

    // ------------------------------------------------------------------
    // Scale to the rs format
    // ------------------------------------------------------------------

    // y1 = min(65535, .) is shifted here, and the rounding increment of a
    // right shift is kept apart for the saturating stage
    logic signed [20:0] y1;
    logic signed [28:0] y1_wide;
    logic [20:0]        y1_below;
    logic               y1_valid;
    logic signed [28:0] y1_shifted;
    logic               y1_round;
    logic               y1_floor;
    logic [3:0]         y1_row;

    assign y1       = (!correction_rounded[18] && (correction_rounded[17:16] != 2'd0)) ? 21'sd65535 : 21'(correction_rounded);
    assign y1_wide  = 29'(y1);
    assign y1_below = 21'(y1) & ((21'd1 << correction_right) - 21'd1);

    always_ff @(posedge clk) begin
        if (reset) begin
            y1_valid <= 1'b0;
        end else begin
            y1_valid <= correction_valid;
        end
    end

    always_ff @(posedge clk) begin
        y1_shifted <= correction_raise ? (y1_wide <<< correction_left) : (y1_wide >>> correction_right);
        y1_round   <= (correction_right != 4'd0) && round_bit(y1_below, correction_right, y1[20]);
        y1_floor   <= correction_floor;
        y1_row     <= correction_row;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            rs_valid <= 1'b0;
        end else begin
            rs_valid <= y1_valid;
        end
    end

    always_ff @(posedge clk) begin
        rs_value   <= saturate_increment(32'(y1_shifted), y1_round);
        rs_row     <= y1_row;
        rs_floored <= y1_floor;
    end

    // ------------------------------------------------------------------
    // Write-back scale
    // ------------------------------------------------------------------

    // The tile hands over -rs for W. Rounding is symmetric about zero, so
    // scaling by -rs gives exactly rnd(-(t x rs)), and rs < 2^15 keeps -rs
    // in 16 bits. The rounding bias, 2^(n-1) less one for a negative
    // product, enters the product's sum.
    logic signed [15:0] t_re;
    logic signed [15:0] t_im;
    logic signed [15:0] rs_operand;
    logic               rs_zero;
    logic               negative_re;
    logic               negative_im;
    logic [35:0]        half_unit;
    logic [1:0][35:0]   scaled_re_words;
    logic [1:0][35:0]   scaled_im_words;

    assign t_re        = scale_t[15:0];
    assign t_im        = scale_t[31:16];
    assign rs_operand  = scale_rs;
    assign rs_zero     = (rs_operand == 16'sd0);
    assign negative_re = (t_re[15] ^ rs_operand[15]) && (t_re != 16'sd0) && !rs_zero;
    assign negative_im = (t_im[15] ^ rs_operand[15]) && (t_im != 16'sd0) && !rs_zero;
    assign half_unit   = 36'd1 << (scale_round - 4'd1);

    assign scaled_re_words = booth_product(booth_digits({{2{t_re[15]}}, t_re}, 1'b0), 19'(rs_operand),
                                           half_unit - {35'd0, negative_re});
    assign scaled_im_words = booth_product(booth_digits({{2{t_im[15]}}, t_im}, 1'b0), 19'(rs_operand),
                                           half_unit - {35'd0, negative_im});

    logic             scaled_sum_valid;
    logic [1:0][35:0] scaled_re_sum;
    logic [1:0][35:0] scaled_im_sum;
    logic [3:0]       scaled_sum_round;

    always_ff @(posedge clk) begin
        if (reset) begin
            scaled_sum_valid <= 1'b0;
        end else begin
            scaled_sum_valid <= scale_valid;
        end
    end

    always_ff @(posedge clk) begin
        scaled_re_sum    <= scaled_re_words;
        scaled_im_sum    <= scaled_im_words;
        scaled_sum_round <= scale_round;
    end

    logic               scaled_valid;
    logic signed [31:0] scaled_re;
    logic signed [31:0] scaled_im;
    logic [3:0]         scaled_round;

    always_ff @(posedge clk) begin
        if (reset) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= scaled_sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        scaled_re    <= 32'(prefix_sum(scaled_re_sum[0], scaled_re_sum[1]));
        scaled_im    <= 32'(prefix_sum(scaled_im_sum[0], scaled_im_sum[1]));
        scaled_round <= scaled_sum_round;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            scale_result_valid <= 1'b0;
        end else begin
            scale_result_valid <= scaled_valid;
        end
    end

    always_ff @(posedge clk) begin
        scale_result <= {saturate_increment(scaled_im >>> scaled_round, 1'b0),
                         saturate_increment(scaled_re >>> scaled_round, 1'b0)};
    end

    // ------------------------------------------------------------------
    // Arithmetic
    // ------------------------------------------------------------------

    // Radix-4 Booth digits of an 18-bit two's complement multiplier,
    // {minus, two, one} for digits 8 to 0. A negated product flips the sign
    // of every digit.
    function automatic logic [26:0] booth_digits(
        input logic [17:0] multiplier,
        input logic        negate
    );
        logic [8:0] one;
        logic [8:0] two;
        logic [8:0] minus;
        logic [2:0] digit;

        for (int k = 0; k < 9; k++) begin
            digit    = {multiplier[2*k+1], multiplier[2*k], (k == 0) ? 1'b0 : multiplier[2*k-1]};
            one[k]   = digit[1] ^ digit[0];
            two[k]   = (digit == 3'b011) | (digit == 3'b100);
            minus[k] = digit[2] ^ negate;
        end
        return {minus, two, one};
    endfunction

    // Booth rows of digits x multiplicand plus an addend, reduced to two
    // words modulo 2^36. Each row has its sign bit inverted, which adds 2^20
    // at its position, and the constant row takes all those offsets back.
    function automatic logic [1:0][35:0] booth_product(
        input logic [26:0] digits,
        input logic [18:0] multiplicand,
        input logic [35:0] addend
    );
        logic [10:0][35:0] rows;
        logic [20:0]       single;
        logic [20:0]       double;
        logic [20:0]       row;
        logic              one;
        logic              two;
        logic              minus;
        logic [1:0][35:0]  level1_a;
        logic [1:0][35:0]  level1_b;
        logic [1:0][35:0]  level1_c;
        logic [1:0][35:0]  level2_a;
        logic [1:0][35:0]  level2_b;
        logic [1:0][35:0]  level3_a;
        logic [1:0][35:0]  level3_b;
        logic [1:0][35:0]  level4;

        single = {{2{multiplicand[18]}}, multiplicand};
        double = {multiplicand[18], multiplicand, 1'b0};
        rows   = '0;

        for (int k = 0; k < 9; k++) begin
            one     = digits[k];
            two     = digits[9+k];
            minus   = digits[18+k];
            row     = (({21{one}} & single) | ({21{two}} & double)) ^ {21{minus}};
            row[20] = ~row[20];

            rows[k] = rows[k] | (36'(row) << (2 * k));
            rows[9] = rows[9] - (36'd1 << (20 + 2 * k));
            if (k < 8) begin
                rows[k+1] = rows[k+1] | (36'(minus) << (2 * k));
            end else begin
                rows[9] = rows[9] | (36'(minus) << (2 * k));
            end
        end
        rows[10] = addend;

        level1_a = carry_save(rows[0], rows[1], rows[2]);
        level1_b = carry_save(rows[3], rows[4], rows[5]);
        level1_c = carry_save(rows[6], rows[7], rows[8]);
        level2_a = carry_save(level1_a[0], level1_a[1], level1_b[0]);
        level2_b = carry_save(level1_b[1], level1_c[0], level1_c[1]);
        level3_a = carry_save(level2_a[0], level2_a[1], level2_b[0]);
        level3_b = carry_save(level2_b[1], rows[9], rows[10]);
        level4   = carry_save(level3_a[0], level3_a[1], level3_b[0]);
        return carry_save(level4[0], level4[1], level3_b[1]);
    endfunction

    // Full adders on every bit, sum in [0] and the shifted carry in [1]
    function automatic logic [1:0][35:0] carry_save(
        input logic [35:0] a,
        input logic [35:0] b,
        input logic [35:0] c
    );
        logic [1:0][35:0] words;

        words[0] = a ^ b ^ c;
        words[1] = {((a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0])), 1'b0};
        return words;
    endfunction

    // Kogge-Stone carry tree
    function automatic logic [35:0] prefix_sum(
        input logic [35:0] a,
        input logic [35:0] b
    );
        logic [35:0] generate_bits;
        logic [35:0] propagate_bits;

        generate_bits  = a & b;
        propagate_bits = a ^ b;
        for (int distance = 1; distance < 36; distance = distance * 2) begin
            for (int i = 35; i >= distance; i--) begin
                generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
            end
        end
        return (a ^ b) ^ {generate_bits[34:0], 1'b0};
    endfunction

    // Round-up bit of a right shift by n > 0, from the n bits shifted out.
    // Halves round away from zero, so a negative value needs more than one.
    function automatic logic round_bit(
        input logic [20:0] below,
        input logic [3:0]  shift,
        input logic        negative
    );
        logic [20:0] half;

        half = 21'd1 << (shift - 4'd1);
        return ((below & half) != 21'd0) && (!negative || ((below & ~half) != 21'd0));
    endfunction

    // A value plus an increment, saturated to 16 bits
    function automatic logic [15:0] saturate_increment(
        input logic signed [31:0] value,
        input logic               increment
    );
        logic high_zeros;
        logic high_ones;

        high_zeros = (value[31:15] == 17'd0);
        high_ones  = (value[31:15] == 17'h1ffff);
        if (!high_zeros && !high_ones) begin
            return value[31] ? 16'h8000 : 16'h7fff;
        end else if (high_zeros && (value[14:0] == 15'h7fff) && increment) begin
            return 16'h7fff;
        end else begin
            return value[15:0] + {15'd0, increment};
        end
    endfunction

endmodule
