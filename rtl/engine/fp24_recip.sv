// 24-bit floating-point reciprocal, three stages
//
// A 256-entry table gives 2^26 / m to 11 bits, and one Newton step brings
// the estimate of 2^31 / m within 0.3 below the true value. The estimate is
// rounded at its 16th bit, which leaves the result within 0.74 of the last
// place. The reciprocal of zero is zero, and a result below 2^-126 is flushed.
module fp24_recip (
  input  logic        clk,
  input  logic [23:0] a,
  output logic [23:0] result
);

  // Table entry i is round(2^26 / (2^15 + 128 i + 64))
  localparam logic [10:0] SEED [256] = '{
    11'd2044, 11'd2036, 11'd2028, 11'd2020, 11'd2013, 11'd2005, 11'd1997, 11'd1990,
    11'd1982, 11'd1975, 11'd1967, 11'd1960, 11'd1953, 11'd1945, 11'd1938, 11'd1931,
    11'd1924, 11'd1917, 11'd1910, 11'd1903, 11'd1896, 11'd1889, 11'd1883, 11'd1876,
    11'd1869, 11'd1862, 11'd1856, 11'd1849, 11'd1843, 11'd1836, 11'd1830, 11'd1824,
    11'd1817, 11'd1811, 11'd1805, 11'd1799, 11'd1792, 11'd1786, 11'd1780, 11'd1774,
    11'd1768, 11'd1762, 11'd1756, 11'd1751, 11'd1745, 11'd1739, 11'd1733, 11'd1727,
    11'd1722, 11'd1716, 11'd1711, 11'd1705, 11'd1699, 11'd1694, 11'd1689, 11'd1683,
    11'd1678, 11'd1672, 11'd1667, 11'd1662, 11'd1657, 11'd1651, 11'd1646, 11'd1641,
    11'd1636, 11'd1631, 11'd1626, 11'd1621, 11'd1616, 11'd1611, 11'd1606, 11'd1601,
    11'd1596, 11'd1591, 11'd1586, 11'd1582, 11'd1577, 11'd1572, 11'd1567, 11'd1563,
    11'd1558, 11'd1553, 11'd1549, 11'd1544, 11'd1540, 11'd1535, 11'd1531, 11'd1526,
    11'd1522, 11'd1517, 11'd1513, 11'd1509, 11'd1504, 11'd1500, 11'd1496, 11'd1492,
    11'd1487, 11'd1483, 11'd1479, 11'd1475, 11'd1471, 11'd1467, 11'd1462, 11'd1458,
    11'd1454, 11'd1450, 11'd1446, 11'd1442, 11'd1438, 11'd1434, 11'd1431, 11'd1427,
    11'd1423, 11'd1419, 11'd1415, 11'd1411, 11'd1407, 11'd1404, 11'd1400, 11'd1396,
    11'd1393, 11'd1389, 11'd1385, 11'd1382, 11'd1378, 11'd1374, 11'd1371, 11'd1367,
    11'd1364, 11'd1360, 11'd1357, 11'd1353, 11'd1350, 11'd1346, 11'd1343, 11'd1339,
    11'd1336, 11'd1332, 11'd1329, 11'd1326, 11'd1322, 11'd1319, 11'd1316, 11'd1312,
    11'd1309, 11'd1306, 11'd1303, 11'd1299, 11'd1296, 11'd1293, 11'd1290, 11'd1287,
    11'd1283, 11'd1280, 11'd1277, 11'd1274, 11'd1271, 11'd1268, 11'd1265, 11'd1262,
    11'd1259, 11'd1256, 11'd1253, 11'd1250, 11'd1247, 11'd1244, 11'd1241, 11'd1238,
    11'd1235, 11'd1232, 11'd1229, 11'd1226, 11'd1224, 11'd1221, 11'd1218, 11'd1215,
    11'd1212, 11'd1209, 11'd1207, 11'd1204, 11'd1201, 11'd1198, 11'd1196, 11'd1193,
    11'd1190, 11'd1188, 11'd1185, 11'd1182, 11'd1180, 11'd1177, 11'd1174, 11'd1172,
    11'd1169, 11'd1166, 11'd1164, 11'd1161, 11'd1159, 11'd1156, 11'd1154, 11'd1151,
    11'd1148, 11'd1146, 11'd1143, 11'd1141, 11'd1139, 11'd1136, 11'd1134, 11'd1131,
    11'd1129, 11'd1126, 11'd1124, 11'd1121, 11'd1119, 11'd1117, 11'd1114, 11'd1112,
    11'd1110, 11'd1107, 11'd1105, 11'd1103, 11'd1100, 11'd1098, 11'd1096, 11'd1093,
    11'd1091, 11'd1089, 11'd1087, 11'd1084, 11'd1082, 11'd1080, 11'd1078, 11'd1075,
    11'd1073, 11'd1071, 11'd1069, 11'd1067, 11'd1065, 11'd1062, 11'd1060, 11'd1058,
    11'd1056, 11'd1054, 11'd1052, 11'd1050, 11'd1048, 11'd1045, 11'd1043, 11'd1041,
    11'd1039, 11'd1037, 11'd1035, 11'd1033, 11'd1031, 11'd1029, 11'd1027, 11'd1025
  };

  // Stage 1: table and the first product in two halves
  logic [15:0] mant_in;
  logic [10:0] seed;

  logic        s1_zero;
  logic        s1_sign;
  logic [7:0]  s1_exp;
  logic        s1_power_of_two;
  logic [10:0] s1_seed;
  logic [20:0] s1_product_high;
  logic [21:0] s1_product_low;

  assign mant_in = {1'b1, a[14:0]};
  assign seed    = SEED[a[14:7]];

  always_ff @(posedge clk) begin
    s1_zero         <= (a[22:15] == 8'd0);
    s1_sign         <= a[23];
    s1_exp          <= a[22:15];
    s1_power_of_two <= (a[14:0] == 15'd0);
    s1_seed         <= seed;
    s1_product_high <= mant_in * seed[10:6];
    s1_product_low  <= mant_in * seed[5:0];
  end

  // Stage 2: Newton step, with the first product's final add
  logic [26:0] s1_product;
  logic [27:0] correction;
  logic [38:0] estimate;

  logic        s2_zero;
  logic        s2_sign;
  logic [7:0]  s2_exp;
  logic        s2_power_of_two;
  logic [16:0] s2_estimate;

  assign s1_product = {s1_product_high, 6'd0} + {5'd0, s1_product_low};
  assign correction = 28'h8000000 - {1'b0, s1_product};
  assign estimate   = s1_seed * correction;

  always_ff @(posedge clk) begin
    s2_zero         <= s1_zero;
    s2_sign         <= s1_sign;
    s2_exp          <= s1_exp;
    s2_power_of_two <= s1_power_of_two;
    s2_estimate     <= 17'(estimate >> 20);
  end

  // Stage 3: round, pack
  logic [14:0] fraction;
  logic signed [9:0] exp_out;
  logic [23:0] packed_value;

  assign fraction = 15'((s2_estimate + 17'd1) >> 1);
  assign exp_out = s2_power_of_two ? (10'sd254 - $signed({2'b00, s2_exp})) : (10'sd253 - $signed({2'b00, s2_exp}));

  always_comb begin
    if (s2_zero || exp_out < 10'sd1) begin
      packed_value = 24'd0;
    end else if (s2_power_of_two) begin
      packed_value = {s2_sign, exp_out[7:0], 15'd0};
    end else begin
      packed_value = {s2_sign, exp_out[7:0], fraction};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_value;
  end

endmodule
