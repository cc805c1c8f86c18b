Group,Direction,Instance,Setup budget (ns),Setup outside (ns),Setup margin (ns),Setup slack (ns),Hold budget (ns),Hold outside (ns),Hold margin (ns),Hold slack (ns),Before: setup budget (ns),Before: setup margin (ns),Before: hold budget (ns),Before: hold margin (ns)
qw_valid,input,u_slice0,0.647,0.326,0.321,0.368,0.000,0.163,0.163,0.242,0.647,0.314,0.000,0.175
qw_valid,input,u_slice1,0.647,0.235,0.412,0.458,0.000,0.127,0.127,0.202,0.647,0.384,0.000,0.123
qw_valid,input,u_slice2,0.647,0.242,0.405,0.441,0.000,0.115,0.115,0.193,0.647,0.469,0.000,0.077
qw_valid,input,u_slice3,0.647,0.290,0.357,0.412,0.000,0.152,0.152,0.226,0.647,0.379,0.000,0.138
qw_valid,input,u_slice4,0.647,0.204,0.443,0.497,0.000,0.111,0.111,0.183,0.647,0.461,0.000,0.100
qw_valid,input,u_slice5,0.647,0.278,0.369,0.404,0.000,0.103,0.103,0.182,0.647,0.311,0.000,0.172
qw_valid,input,u_slice6,0.647,0.264,0.383,0.435,0.000,0.125,0.125,0.197,0.647,0.340,0.000,0.154
qw_valid,input,u_slice7,0.647,0.248,0.399,0.452,0.000,0.096,0.096,0.117,0.647,0.383,0.000,0.121
qw_data,input,u_slice0,0.770,0.622,0.148,0.226,0.000,0.178,0.178,0.241,0.647,0.075,0.000,0.182
qw_data,input,u_slice1,0.770,0.496,0.274,0.363,0.000,0.122,0.122,0.177,0.647,0.116,0.000,0.130
qw_data,input,u_slice2,0.770,0.299,0.471,0.548,0.000,0.064,0.064,0.053,0.647,0.297,0.000,0.067
qw_data,input,u_slice3,0.770,0.613,0.157,0.230,0.000,0.162,0.162,0.224,0.647,0.087,0.000,0.174
qw_data,input,u_slice4,0.770,0.495,0.275,0.365,0.000,0.109,0.109,0.164,0.647,0.136,0.000,0.139
qw_data,input,u_slice5,0.770,0.476,0.294,0.325,0.000,0.074,0.074,0.134,0.647,0.100,0.000,0.117
qw_data,input,u_slice6,0.770,0.627,0.143,0.140,0.000,0.183,0.183,0.246,0.647,-0.039,0.000,0.183
qw_data,input,u_slice7,0.770,0.651,0.119,0.102,0.000,0.179,0.179,0.245,0.647,-0.091,0.000,0.204
res_ready,input,u_slice0,0.647,0.318,0.329,0.314,0.000,0.159,0.159,0.217,0.647,0.384,0.000,0.127
res_ready,input,u_slice1,0.647,0.195,0.452,0.433,0.000,0.098,0.098,0.156,0.647,0.433,0.000,0.101
res_ready,input,u_slice2,0.647,0.192,0.455,0.429,0.000,0.081,0.081,0.140,0.647,0.428,0.000,0.101
res_ready,input,u_slice3,0.647,0.219,0.428,0.406,0.000,0.103,0.103,0.163,0.647,0.411,0.000,0.112
res_ready,input,u_slice4,0.647,0.151,0.496,0.494,0.000,0.064,0.064,0.058,0.647,0.449,0.000,0.095
res_ready,input,u_slice5,0.647,0.325,0.322,0.274,0.000,0.147,0.147,0.214,0.647,0.294,0.000,0.221
res_ready,input,u_slice6,0.647,0.347,0.300,0.266,0.000,0.153,0.153,0.216,0.647,0.191,0.000,0.255
res_ready,input,u_slice7,0.647,0.361,0.286,0.262,0.000,0.135,0.135,0.194,0.647,0.206,0.000,0.212
rst_n,input,u_slice0,0.647,0.382,0.265,0.481,0.000,0.191,0.191,0.196,0.647,0.278,0.000,0.191
rst_n,input,u_slice1,0.647,0.320,0.327,0.552,0.000,0.146,0.146,0.145,0.647,0.326,0.000,0.164
rst_n,input,u_slice2,0.647,0.156,0.491,0.703,0.000,0.067,0.067,0.062,0.647,0.422,0.000,0.108
rst_n,input,u_slice3,0.647,0.358,0.289,0.503,0.000,0.176,0.176,0.179,0.647,0.286,0.000,0.189
rst_n,input,u_slice4,0.647,0.295,0.352,0.576,0.000,0.126,0.126,0.123,0.647,0.281,0.000,0.186
rst_n,input,u_slice5,0.647,0.281,0.366,0.580,0.000,0.106,0.106,0.094,0.647,0.254,0.000,0.192
rst_n,input,u_slice6,0.647,0.438,0.209,0.389,0.000,0.233,0.233,0.233,0.647,0.133,0.000,0.268
rst_n,input,u_slice7,0.647,0.467,0.180,0.346,0.000,0.243,0.243,0.242,0.647,0.106,0.000,0.281
qw_credit,output,u_slice0,0.647,0.105,0.542,0.721,0.000,0.036,0.036,0.063,0.647,0.587,0.000,0.052
qw_credit,output,u_slice1,0.647,-0.002,0.649,0.825,0.000,0.015,0.015,0.038,0.647,0.590,0.000,0.035
qw_credit,output,u_slice2,0.647,0.235,0.412,0.586,0.000,0.148,0.148,0.169,0.647,0.543,0.000,0.116
qw_credit,output,u_slice3,0.647,0.131,0.516,0.695,0.000,0.056,0.056,0.078,0.647,0.496,0.000,0.078
qw_credit,output,u_slice4,0.647,0.051,0.596,0.774,0.000,0.017,0.017,0.040,0.647,0.663,0.000,0.032
qw_credit,output,u_slice5,0.647,0.376,0.271,0.444,0.000,0.274,0.274,0.290,0.647,0.339,0.000,0.172
qw_credit,output,u_slice6,0.647,0.519,0.128,0.299,0.000,0.360,0.360,0.381,0.647,0.178,0.000,0.335
qw_credit,output,u_slice7,0.647,0.665,-0.018,0.153,0.000,0.465,0.465,0.481,0.647,0.086,0.000,0.403
res_valid,output,u_slice0,0.840,0.225,0.615,0.622,-0.021,0.122,0.143,0.132,0.647,0.384,0.000,0.145
res_valid,output,u_slice1,0.840,0.164,0.676,0.701,-0.021,0.001,0.022,0.006,0.647,0.447,0.000,-0.001
res_valid,output,u_slice2,0.840,0.311,0.529,0.569,-0.021,0.096,0.117,0.091,0.647,0.367,0.000,0.022
res_valid,output,u_slice3,0.840,0.322,0.518,0.547,-0.021,0.125,0.146,0.127,0.647,0.432,0.000,0.127
res_valid,output,u_slice4,0.840,0.144,0.696,0.723,-0.021,0.017,0.038,0.020,0.647,0.460,0.000,-0.006
res_valid,output,u_slice5,0.840,0.552,0.288,0.327,-0.021,0.229,0.250,0.218,0.647,0.143,0.000,0.191
res_valid,output,u_slice6,0.840,0.736,0.104,0.132,-0.021,0.283,0.304,0.278,0.647,-0.151,0.000,0.282
res_valid,output,u_slice7,0.840,0.804,0.036,0.056,-0.021,0.360,0.381,0.354,0.647,-0.160,0.000,0.327
res_data,output,u_slice0,0.647,0.093,0.554,0.784,-0.019,0.021,0.040,0.011,0.647,0.501,0.000,0.052
res_data,output,u_slice1,0.647,0.154,0.493,0.741,-0.019,-0.001,0.018,-0.008,0.647,0.468,0.000,0.008
res_data,output,u_slice2,0.647,0.059,0.588,0.836,-0.019,0.013,0.032,0.001,0.647,0.593,0.000,0.029
res_data,output,u_slice3,0.647,0.113,0.534,0.797,-0.019,0.012,0.031,-0.000,0.647,0.575,0.000,0.018
res_data,output,u_slice4,0.647,0.090,0.557,0.795,-0.019,0.003,0.022,0.004,0.647,0.550,0.000,-0.004
res_data,output,u_slice5,0.647,0.203,0.444,0.695,-0.019,0.048,0.067,0.045,0.647,0.464,0.000,0.021
res_data,output,u_slice6,0.647,0.307,0.340,0.567,-0.019,0.028,0.047,0.018,0.647,0.263,0.000,0.021
res_data,output,u_slice7,0.647,0.355,0.292,0.539,-0.019,0.101,0.120,0.080,0.647,0.198,0.000,0.088
