/* the slow view of htt, cut down to cand_valid and link0_data[0], named as the fast view */
library (htt_fast) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.505787");
    index_2("0.0012029,0.039,0.18,0.3");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0012029,0.0234,0.039,0.0648,0.108,0.18,0.3");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.505787");
    index_2("0.0012029,0.0234,0.18,0.3");
  }
  lu_table_template(template_181) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039153,0.0966,0.174,0.3294,0.6408,1.263,2.505787");
    index_2("0,0.0186,0.039176,0.0966,0.174,0.3294,0.6408,1.263,2.507284");
  }
  type ("link0_data") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  cell ("htt") {
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("cand_valid") {
      direction : output;
      capacitance : 0.0012;
      rise_capacitance : 0.001203;
      rise_capacitance_range (0.001203, 0.001203);
      fall_capacitance : 0.001203;
      fall_capacitance_range (0.001203, 0.001203);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("2.12676,2.29727,2.91168,3.43457",\
 "2.18296,2.35346,2.96787,3.49076",\
 "2.21857,2.38907,3.00348,3.52638",\
 "2.27535,2.44585,3.06026,3.58315",\
 "2.3553,2.52581,3.14022,3.66311",\
 "2.46654,2.63705,3.25146,3.77435",\
 "2.62331,2.79382,3.40823,3.93112");
        }
        rise_transition(template_2) {
 values("0.02852,0.15764,0.25406,0.41444,0.68222,1.12917,1.87465");
        }
        cell_fall(template_3) {
 values("2.12325,2.21398,2.7948,3.23909",\
 "2.17944,2.27018,2.851,3.29528",\
 "2.21505,2.30579,2.88661,3.3309",\
 "2.27183,2.36257,2.94339,3.38767",\
 "2.35179,2.44253,3.02334,3.46763",\
 "2.46303,2.55376,3.13458,3.57887",\
 "2.6198,2.71053,3.29135,3.73564");
        }
        fall_transition(template_2) {
 values("0.02623,0.12989,0.20781,0.33739,0.5551,0.91751,1.52207");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("2.12888,2.29939,2.9138,3.43669",\
 "2.18508,2.35558,2.96999,3.49289",\
 "2.22069,2.3912,3.00561,3.5285",\
 "2.27747,2.44797,3.06238,3.58528",\
 "2.35742,2.52793,3.14234,3.66523",\
 "2.46866,2.63917,3.25358,3.77647",\
 "2.62543,2.79594,3.41035,3.93324");
        }
        rise_transition(template_2) {
 values("0.02852,0.15764,0.25406,0.41444,0.68222,1.12917,1.87465");
        }
        cell_fall(template_3) {
 values("2.12397,2.21471,2.79552,3.23981",\
 "2.18016,2.2709,2.85172,3.29601",\
 "2.21578,2.30651,2.88733,3.33162",\
 "2.27255,2.36329,2.94411,3.38839",\
 "2.35251,2.44325,3.02407,3.46835",\
 "2.46375,2.55449,3.1353,3.57959",\
 "2.62052,2.71126,3.29207,3.73636");
        }
        fall_transition(template_2) {
 values("0.02623,0.12989,0.20781,0.33739,0.5551,0.91751,1.52207");
        }
      }
    }
    bus("link0_data") {
      bus_type : link0_data;
      direction : input;
      capacitance : 0.0000;
    pin("link0_data[0]") {
      direction : input;
      capacitance : 0.0032;
      rise_capacitance : 0.003174;
      rise_capacitance_range (0.003174, 0.003174);
      fall_capacitance : 0.003209;
      fall_capacitance_range (0.003209, 0.003209);
      max_transition : 2.50728;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_181) {
 values("0.89844,0.88805,0.87656,0.8445,0.80801,0.74758,0.65817,0.52825,0.35174",\
 "0.90985,0.89946,0.88797,0.85591,0.81942,0.75899,0.66958,0.53966,0.36315",\
 "0.92245,0.91207,0.90057,0.86851,0.83203,0.77159,0.68218,0.55226,0.37575",\
 "0.95747,0.94708,0.93559,0.90353,0.86704,0.80661,0.7172,0.58728,0.41077",\
 "0.9949,0.98451,0.97302,0.94096,0.90447,0.84404,0.75462,0.6247,0.4482",\
 "1.05482,1.04443,1.03294,1.00088,0.9644,0.90396,0.81455,0.68463,0.50812",\
 "1.13909,1.1287,1.11721,1.08515,1.04866,0.98823,0.89882,0.7689,0.59239",\
 "1.25598,1.24559,1.2341,1.20204,1.16555,1.10512,1.0157,0.88578,0.70928",\
 "1.42071,1.41032,1.39883,1.36677,1.33028,1.26985,1.18044,1.05052,0.87401");
        }
        fall_constraint(template_181) {
 values("0.87956,0.86974,0.85887,0.82856,0.78631,0.71378,0.59964,0.43237,0.19341",\
 "0.89096,0.88114,0.87028,0.83997,0.79771,0.72518,0.61105,0.44378,0.20482",\
 "0.90357,0.89375,0.88289,0.85257,0.81032,0.73779,0.62365,0.45638,0.21742",\
 "0.93858,0.92876,0.9179,0.88758,0.84533,0.7728,0.65867,0.49139,0.25243",\
 "0.97601,0.96619,0.95533,0.92501,0.88276,0.81023,0.6961,0.52882,0.28986",\
 "1.03594,1.02612,1.01526,0.98494,0.94269,0.87016,0.75602,0.58875,0.34979",\
 "1.1202,1.11038,1.09952,1.0692,1.02695,0.95442,0.84029,0.67301,0.43405",\
 "1.23709,1.22727,1.21641,1.18609,1.14384,1.07131,0.95718,0.7899,0.55094",\
 "1.40182,1.392,1.38114,1.35082,1.30857,1.23604,1.12191,0.95464,0.71567");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_181) {
 values("-0.607,-0.59552,-0.58282,-0.54739,-0.50706,-0.44026,-0.34144,-0.19784,-0.00277",\
 "-0.61732,-0.60584,-0.59314,-0.55771,-0.51738,-0.45059,-0.35176,-0.20817,-0.01309",\
 "-0.62873,-0.61725,-0.60455,-0.56911,-0.52878,-0.46199,-0.36316,-0.21957,-0.02449",\
 "-0.66041,-0.64893,-0.63623,-0.60079,-0.56046,-0.49367,-0.39484,-0.25125,-0.05617",\
 "-0.69427,-0.68279,-0.67009,-0.63466,-0.59433,-0.52753,-0.42871,-0.28511,-0.09004",\
 "-0.74849,-0.73701,-0.72431,-0.68887,-0.64855,-0.58175,-0.48293,-0.33933,-0.14426",\
 "-0.82473,-0.81325,-0.80055,-0.76511,-0.72479,-0.65799,-0.55917,-0.41557,-0.2205",\
 "-0.93049,-0.919,-0.9063,-0.87087,-0.83054,-0.76375,-0.66492,-0.52133,-0.32625",\
 "-1.07953,-1.06805,-1.05535,-1.01991,-0.97959,-0.91279,-0.81397,-0.67037,-0.4753");
        }
        fall_constraint(template_181) {
 values("-0.55372,-0.54287,-0.53086,-0.49736,-0.45066,-0.3705,-0.24435,-0.05947,0.20463",\
 "-0.56404,-0.55319,-0.54119,-0.50768,-0.46098,-0.38082,-0.25467,-0.06979,0.19431",\
 "-0.57545,-0.56459,-0.55259,-0.51908,-0.47239,-0.39222,-0.26607,-0.0812,0.1829",\
 "-0.60713,-0.59627,-0.58427,-0.55076,-0.50407,-0.4239,-0.29775,-0.11288,0.15122",\
 "-0.64099,-0.63014,-0.61813,-0.58463,-0.53793,-0.45777,-0.33162,-0.14674,0.11736",\
 "-0.69521,-0.68436,-0.67235,-0.63885,-0.59215,-0.51198,-0.38583,-0.20096,0.06314",\
 "-0.77145,-0.7606,-0.74859,-0.71509,-0.66839,-0.58823,-0.46208,-0.2772,-0.0131",\
 "-0.8772,-0.86635,-0.85435,-0.82084,-0.77414,-0.69398,-0.56783,-0.38295,-0.11886",\
 "-1.02625,-1.0154,-1.00339,-0.96989,-0.92319,-0.84302,-0.71688,-0.532,-0.2679");
        }
      }
    }
    }
  }
}
