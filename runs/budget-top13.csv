Group,Direction,Instance,Setup budget (ns),Setup outside (ns),Setup margin (ns),Setup slack (ns),Hold budget (ns),Hold outside (ns),Hold margin (ns),Hold slack (ns)
qw_valid,input,u_slice0,0.647,0.304,0.343,0.357,0.000,0.162,0.162,0.208
qw_valid,input,u_slice1,0.647,0.261,0.386,0.387,0.000,0.121,0.121,0.173
qw_valid,input,u_slice2,0.647,0.176,0.471,0.474,0.000,0.076,0.076,0.059
qw_valid,input,u_slice3,0.647,0.260,0.387,0.394,0.000,0.133,0.133,0.181
qw_valid,input,u_slice4,0.647,0.183,0.464,0.482,0.000,0.098,0.098,0.115
qw_valid,input,u_slice5,0.647,0.337,0.310,0.306,0.000,0.172,0.172,0.226
qw_valid,input,u_slice6,0.647,0.305,0.342,0.353,0.000,0.152,0.152,0.197
qw_valid,input,u_slice7,0.647,0.262,0.385,0.397,0.000,0.119,0.119,0.163
qw_data,input,u_slice0,0.647,0.570,0.077,0.284,0.000,0.181,0.181,0.244
qw_data,input,u_slice1,0.647,0.529,0.118,0.339,0.000,0.128,0.128,0.183
qw_data,input,u_slice2,0.647,0.348,0.299,0.524,0.000,0.066,0.066,0.090
qw_data,input,u_slice3,0.647,0.556,0.091,0.278,0.000,0.172,0.172,0.234
qw_data,input,u_slice4,0.647,0.509,0.138,0.359,0.000,0.137,0.137,0.193
qw_data,input,u_slice5,0.647,0.618,0.029,0.157,0.000,0.117,0.117,0.176
qw_data,input,u_slice6,0.647,0.723,-0.076,0.029,0.000,0.186,0.186,0.247
qw_data,input,u_slice7,0.647,0.757,-0.110,-0.015,0.000,0.207,0.207,0.270
res_ready,input,u_slice0,0.647,0.261,0.386,0.408,0.000,0.126,0.126,0.178
res_ready,input,u_slice1,0.647,0.210,0.437,0.467,0.000,0.099,0.099,0.148
res_ready,input,u_slice2,0.647,0.216,0.431,0.455,0.000,0.100,0.100,0.149
res_ready,input,u_slice3,0.647,0.233,0.414,0.438,0.000,0.110,0.110,0.161
res_ready,input,u_slice4,0.647,0.195,0.452,0.485,0.000,0.093,0.093,0.140
res_ready,input,u_slice5,0.647,0.353,0.294,0.277,0.000,0.221,0.221,0.278
res_ready,input,u_slice6,0.647,0.457,0.190,0.179,0.000,0.255,0.255,0.310
res_ready,input,u_slice7,0.647,0.441,0.206,0.224,0.000,0.213,0.213,0.262
rst_n,input,u_slice0,0.647,0.366,0.281,0.501,0.000,0.189,0.189,0.189
rst_n,input,u_slice1,0.647,0.319,0.328,0.561,0.000,0.162,0.162,0.156
rst_n,input,u_slice2,0.647,0.223,0.424,0.637,0.000,0.107,0.107,0.104
rst_n,input,u_slice3,0.647,0.358,0.289,0.506,0.000,0.187,0.187,0.186
rst_n,input,u_slice4,0.647,0.363,0.284,0.510,0.000,0.184,0.184,0.183
rst_n,input,u_slice5,0.647,0.393,0.254,0.473,0.000,0.192,0.192,0.186
rst_n,input,u_slice6,0.647,0.514,0.133,0.332,0.000,0.269,0.269,0.267
rst_n,input,u_slice7,0.647,0.541,0.106,0.299,0.000,0.282,0.282,0.281
qw_credit,output,u_slice0,0.647,1.823,-1.176,0.772,0.000,0.054,0.054,0.069
qw_credit,output,u_slice1,0.647,0.059,0.588,0.778,0.000,0.036,0.036,0.052
qw_credit,output,u_slice2,0.647,0.104,0.543,0.720,0.000,0.117,0.117,0.130
qw_credit,output,u_slice3,0.647,0.153,0.494,0.682,0.000,0.080,0.080,0.092
qw_credit,output,u_slice4,0.647,-0.014,0.661,0.850,0.000,0.034,0.034,0.048
qw_credit,output,u_slice5,0.647,0.308,0.339,0.524,0.000,0.172,0.172,0.184
qw_credit,output,u_slice6,0.647,1.837,-1.190,0.360,0.000,0.336,0.336,0.346
qw_credit,output,u_slice7,0.647,1.838,-1.191,0.272,0.000,0.401,0.401,0.411
res_valid,output,u_slice0,0.647,0.263,0.384,0.608,0.000,0.147,0.147,0.147
res_valid,output,u_slice1,0.647,0.200,0.447,0.661,0.000,0.001,0.001,0.004
res_valid,output,u_slice2,0.647,0.279,0.368,0.559,0.000,0.023,0.023,0.028
res_valid,output,u_slice3,0.647,0.215,0.432,0.654,0.000,0.128,0.128,0.127
res_valid,output,u_slice4,0.647,0.189,0.458,0.684,0.000,-0.004,-0.004,-0.001
res_valid,output,u_slice5,0.647,0.505,0.142,0.330,0.000,0.190,0.190,0.192
res_valid,output,u_slice6,0.647,0.797,-0.150,0.082,0.000,0.279,0.279,0.271
res_valid,output,u_slice7,0.647,0.808,-0.161,0.073,0.000,0.327,0.327,0.317
res_data,output,u_slice0,0.647,0.145,0.502,0.736,0.000,0.053,0.053,0.038
res_data,output,u_slice1,0.647,0.179,0.468,0.734,0.000,0.009,0.009,-0.002
res_data,output,u_slice2,0.647,0.054,0.593,0.862,0.000,0.029,0.029,0.006
res_data,output,u_slice3,0.647,0.071,0.576,0.804,0.000,0.018,0.018,-0.005
res_data,output,u_slice4,0.647,0.099,0.548,0.814,0.000,-0.004,-0.004,-0.005
res_data,output,u_slice5,0.647,0.179,0.468,0.713,0.000,0.021,0.021,0.001
res_data,output,u_slice6,0.647,0.381,0.266,0.513,0.000,0.021,0.021,0.004
res_data,output,u_slice7,0.647,0.448,0.199,0.463,0.000,0.087,0.087,0.071
