library (nde_typ) {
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
  nom_temperature : 25.0;
  nom_voltage : 1.20;

  voltage_map("VDD", 1.20);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039046,0.0966,0.174,0.3294,0.6408,1.263,2.498927");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039046,0.0966,0.174,0.3294,0.6408,1.263,2.498927");
  }
  lu_table_template(template_4) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.038896,0.0966,0.174,0.3294,0.6408,1.263,2.48934");
  }
  lu_table_template(template_5) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.038896,0.0966,0.174,0.3294,0.6408,1.263,2.48934");
  }
  lu_table_template(template_11) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.038896,0.0966,0.174,0.3294,0.6408,1.263,2.48934");
    index_2("0.00102,0.0234,0.18,0.3");
  }
  lu_table_template(template_12) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00102,0.0234,0.039,0.0648,0.108,0.18,0.3");
  }
  lu_table_template(template_18) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.506325");
    index_2("0.0024193,0.0234,0.18,0.3");
  }
  lu_table_template(template_19) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0024193,0.0234,0.039,0.108,0.18,0.3");
  }
  lu_table_template(template_20) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0024193,0.0234,0.039,0.0648,0.108,0.18,0.3");
  }
  lu_table_template(template_21) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039161,0.0966,0.174,0.3294,0.6408,1.263,2.506325");
  }
  lu_table_template(template_22) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039161,0.0966,0.174,0.3294,0.6408,1.263,2.506325");
  }
  cell ("nde_top") {
    area : 4144734.503;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0527;
      rise_capacitance : 0.052722;
      rise_capacitance_range (0.052722, 0.052722);
      fall_capacitance : 0.052150;
      fall_capacitance_range (0.052150, 0.052150);
      max_transition : 2.49893;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("0.44204,0.44322,0.44452,0.44793,0.45055,0.45427,0.46058,0.4734,0.49678");
        }
        fall_constraint(template_1) {
 values("0.37362,0.3743,0.37504,0.37714,0.37975,0.38403,0.38928,0.39178,0.38879");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("4.98789");
        }
        fall_constraint(scalar) {
          values("4.98789");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("0.86929,0.8787,0.88905,0.91685,0.94294,0.98264,1.04061,1.11939,1.22777");
        }
        cell_fall(template_2) {
 values("0.87974,0.88891,0.89899,0.92614,0.95224,0.99222,1.04964,1.12331,1.21853");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("1.24557,1.25498,1.26533,1.29313,1.31923,1.35893,1.4169,1.49568,1.60407");
        }
        cell_fall(template_2) {
 values("1.20254,1.21171,1.22179,1.24895,1.27505,1.31502,1.37244,1.44612,1.54134");
        }
      }
    }
    pin("head_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0728;
      rise_capacitance : 0.072752;
      rise_capacitance_range (0.072752, 0.072752);
      fall_capacitance : 0.072181;
      fall_capacitance_range (0.072181, 0.072181);
      max_transition : 2.48934;
      timing() {
        related_pin : "head_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_4) {
 values("0.1033,0.10447,0.10575,0.10884,0.11131,0.11504,0.12151,0.13568,0.15988");
        }
        fall_constraint(template_4) {
 values("0.17436,0.1751,0.17591,0.17824,0.18113,0.18582,0.19174,0.19473,0.19435");
        }
      }
      timing() {
        related_pin : "head_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("5.24079");
        }
        fall_constraint(scalar) {
          values("5.24079");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_5) {
 values("0.16994,0.17934,0.18959,0.21584,0.2409,0.27942,0.33572,0.41446,0.52189");
        }
        cell_fall(template_5) {
 values("0.17716,0.18634,0.19636,0.2222,0.24745,0.28644,0.34242,0.41549,0.51056");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_5) {
 values("0.17402,0.18341,0.19367,0.21992,0.24497,0.2835,0.3398,0.41853,0.526");
        }
        cell_fall(template_5) {
 values("0.18073,0.1899,0.19992,0.22576,0.25101,0.28999,0.34596,0.41901,0.51413");
        }
      }
    }
    pin("head_valid") {
      direction : output;
      capacitance : 0.0010;
      rise_capacitance : 0.001020;
      rise_capacitance_range (0.001020, 0.001020);
      fall_capacitance : 0.001020;
      fall_capacitance_range (0.001020, 0.001020);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "head_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_11) {
 values("0.67018,0.73891,1.17493,1.50875",\
 "0.68986,0.75858,1.19461,1.52843",\
 "0.71615,0.78487,1.2209,1.55472",\
 "0.74126,0.80999,1.24601,1.57983",\
 "0.7799,0.84863,1.28465,1.61847",\
 "0.83641,0.90513,1.34116,1.67498",\
 "0.9155,0.98422,1.42025,1.75407",\
 "1.02358,1.0923,1.52832,1.86214");
        }
        rise_transition(template_12) {
 values("0.0257,0.10311,0.16482,0.26797,0.44107,0.72985,1.2114");
        }
        cell_fall(template_11) {
 values("0.63682,0.69566,1.0444,1.31066",\
 "0.65649,0.71534,1.06408,1.33033",\
 "0.68278,0.74163,1.09036,1.35662",\
 "0.7079,0.76674,1.11548,1.38174",\
 "0.74654,0.80538,1.15412,1.42038",\
 "0.80305,0.86189,1.21063,1.47689",\
 "0.88214,0.94099,1.28972,1.55598",\
 "0.99022,1.04907,1.3978,1.66406");
        }
        fall_transition(template_12) {
 values("0.02185,0.08064,0.12684,0.20447,0.33553,0.55504,0.91858");
        }
      }
      timing() {
        related_pin : "head_clk";
        timing_type : rising_edge;
        cell_rise(template_11) {
 values("0.67033,0.73905,1.17508,1.5089",\
 "0.69001,0.75873,1.19475,1.52858",\
 "0.7163,0.78502,1.22104,1.55486",\
 "0.74141,0.81013,1.24616,1.57998",\
 "0.78005,0.84877,1.28479,1.61862",\
 "0.83656,0.90528,1.3413,1.67512",\
 "0.91565,0.98437,1.42039,1.75421",\
 "1.02372,1.09244,1.52847,1.86229");
        }
        rise_transition(template_12) {
 values("0.0257,0.10311,0.16482,0.26797,0.44107,0.72985,1.2114");
        }
        cell_fall(template_11) {
 values("0.63735,0.6962,1.04493,1.31119",\
 "0.65703,0.71588,1.06461,1.33087",\
 "0.68332,0.74216,1.0909,1.35716",\
 "0.70843,0.76728,1.11601,1.38227",\
 "0.74707,0.80592,1.15465,1.42091",\
 "0.80358,0.86243,1.21116,1.47742",\
 "0.88267,0.94152,1.29025,1.55651",\
 "0.99075,1.0496,1.39834,1.66459");
        }
        fall_transition(template_12) {
 values("0.02185,0.08064,0.12684,0.20447,0.33553,0.55504,0.91858");
        }
      }
    }
    pin("reg_ack") {
      direction : output;
      capacitance : 0.0024;
      rise_capacitance : 0.002419;
      rise_capacitance_range (0.002419, 0.002419);
      fall_capacitance : 0.002419;
      fall_capacitance_range (0.002419, 0.002419);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "reg_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_18) {
 values("0.53228,0.59442,1.03088,1.36505",\
 "0.58113,0.64327,1.07973,1.4139",\
 "0.60765,0.66979,1.10625,1.44042",\
 "0.64714,0.70928,1.14574,1.47991",\
 "0.70302,0.76516,1.20162,1.53579",\
 "0.7798,0.84194,1.2784,1.61256",\
 "0.88637,0.9485,1.38497,1.71913");
        }
        rise_transition(template_19) {
 values("0.02327,0.10185,0.1641,0.44075,0.73,1.21171");
        }
        cell_fall(template_18) {
 values("0.52663,0.57943,0.92892,1.19444",\
 "0.57549,0.62829,0.97777,1.24329",\
 "0.602,0.6548,1.00429,1.26981",\
 "0.6415,0.69429,1.04378,1.3093",\
 "0.69738,0.75017,1.09966,1.36518",\
 "0.77415,0.82695,1.17644,1.44196",\
 "0.88072,0.93352,1.28301,1.54853");
        }
        fall_transition(template_20) {
 values("0.02017,0.07901,0.12579,0.20392,0.33569,0.55444,0.91809");
        }
      }
      timing() {
        related_pin : "reg_clk";
        timing_type : rising_edge;
        cell_rise(template_18) {
 values("0.53264,0.59478,1.03124,1.36541",\
 "0.5815,0.64363,1.0801,1.41426",\
 "0.60801,0.67015,1.10661,1.44078",\
 "0.6475,0.70964,1.1461,1.48027",\
 "0.70338,0.76552,1.20198,1.53615",\
 "0.78016,0.8423,1.27876,1.61293",\
 "0.88673,0.94887,1.38533,1.71949");
        }
        rise_transition(template_19) {
 values("0.02328,0.10186,0.16411,0.44076,0.73001,1.21172");
        }
        cell_fall(template_18) {
 values("0.52712,0.57992,0.92941,1.19493",\
 "0.57598,0.62878,0.97827,1.24379",\
 "0.60249,0.65529,1.00478,1.2703",\
 "0.64199,0.69479,1.04427,1.30979",\
 "0.69787,0.75067,1.10016,1.36567",\
 "0.77464,0.82744,1.17693,1.44245",\
 "0.88121,0.93401,1.2835,1.54902");
        }
        fall_transition(template_20) {
 values("0.02017,0.07901,0.12579,0.20392,0.33569,0.55444,0.91809");
        }
      }
    }
    pin("reg_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0232;
      rise_capacitance : 0.023224;
      rise_capacitance_range (0.023224, 0.023224);
      fall_capacitance : 0.022652;
      fall_capacitance_range (0.022652, 0.022652);
      max_transition : 2.50632;
      timing() {
        related_pin : "reg_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_21) {
 values("0.09576,0.09696,0.09829,0.10196,0.10459,0.10831,0.11413,0.12734,0.15006");
        }
        fall_constraint(template_21) {
 values("0.18479,0.18546,0.18619,0.18824,0.19094,0.19517,0.20055,0.20219,0.19964");
        }
      }
      timing() {
        related_pin : "reg_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("2.18505");
        }
        fall_constraint(scalar) {
          values("2.18505");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_22) {
 values("0.20113,0.21057,0.22101,0.24998,0.27649,0.31598,0.37185,0.44861,0.55515");
        }
        cell_fall(template_22) {
 values("0.21737,0.22654,0.23668,0.26484,0.29139,0.33112,0.38677,0.45774,0.55163");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_22) {
 values("0.2028,0.21224,0.22267,0.25165,0.27816,0.31765,0.37351,0.45027,0.55682");
        }
        cell_fall(template_22) {
 values("0.21876,0.22793,0.23806,0.26623,0.29277,0.33251,0.38816,0.45913,0.55302");
        }
      }
    }
  }
}
