.. Written by scripts/budget_table.py from scripts/flat_timing.tcl (mode func, SS for setup and FF for hold) on the final netlists and extraction of run top-13 after its ECO stage (flow of 7a52103).

.. list-table:: Slice port budgets against flat timing
   :header-rows: 1

   * - Group
     - Direction
     - Instance
     - Setup budget (ns)
     - Setup outside (ns)
     - Setup margin (ns)
     - Setup slack (ns)
     - Hold budget (ns)
     - Hold outside (ns)
     - Hold margin (ns)
     - Hold slack (ns)
   * - qw_valid
     - input
     - u_slice0
     - 0.647
     - 0.333
     - 0.314
     - 0.331
     - 0.000
     - 0.175
     - 0.175
     - 0.221
   * - qw_valid
     - input
     - u_slice1
     - 0.647
     - 0.263
     - 0.384
     - 0.385
     - 0.000
     - 0.123
     - 0.123
     - 0.175
   * - qw_valid
     - input
     - u_slice2
     - 0.647
     - 0.178
     - 0.469
     - 0.472
     - 0.000
     - 0.077
     - 0.077
     - 0.061
   * - qw_valid
     - input
     - u_slice3
     - 0.647
     - 0.268
     - 0.379
     - 0.385
     - 0.000
     - 0.138
     - 0.138
     - 0.187
   * - qw_valid
     - input
     - u_slice4
     - 0.647
     - 0.186
     - 0.461
     - 0.480
     - 0.000
     - 0.100
     - 0.100
     - 0.117
   * - qw_valid
     - input
     - u_slice5
     - 0.647
     - 0.336
     - 0.311
     - 0.307
     - 0.000
     - 0.172
     - 0.172
     - 0.226
   * - qw_valid
     - input
     - u_slice6
     - 0.647
     - 0.307
     - 0.340
     - 0.350
     - 0.000
     - 0.154
     - 0.154
     - 0.199
   * - qw_valid
     - input
     - u_slice7
     - 0.647
     - 0.264
     - 0.383
     - 0.395
     - 0.000
     - 0.121
     - 0.121
     - 0.166
   * - qw_data
     - input
     - u_slice0
     - 0.647
     - 0.572
     - 0.075
     - 0.281
     - 0.000
     - 0.182
     - 0.182
     - 0.245
   * - qw_data
     - input
     - u_slice1
     - 0.647
     - 0.531
     - 0.116
     - 0.337
     - 0.000
     - 0.130
     - 0.130
     - 0.185
   * - qw_data
     - input
     - u_slice2
     - 0.647
     - 0.350
     - 0.297
     - 0.522
     - 0.000
     - 0.067
     - 0.067
     - 0.093
   * - qw_data
     - input
     - u_slice3
     - 0.647
     - 0.560
     - 0.087
     - 0.275
     - 0.000
     - 0.174
     - 0.174
     - 0.236
   * - qw_data
     - input
     - u_slice4
     - 0.647
     - 0.511
     - 0.136
     - 0.358
     - 0.000
     - 0.139
     - 0.139
     - 0.195
   * - qw_data
     - input
     - u_slice5
     - 0.647
     - 0.547
     - 0.100
     - 0.252
     - 0.000
     - 0.117
     - 0.117
     - 0.176
   * - qw_data
     - input
     - u_slice6
     - 0.647
     - 0.686
     - -0.039
     - 0.069
     - 0.000
     - 0.183
     - 0.183
     - 0.245
   * - qw_data
     - input
     - u_slice7
     - 0.647
     - 0.738
     - -0.091
     - 0.024
     - 0.000
     - 0.204
     - 0.204
     - 0.267
   * - res_ready
     - input
     - u_slice0
     - 0.647
     - 0.263
     - 0.384
     - 0.406
     - 0.000
     - 0.127
     - 0.127
     - 0.180
   * - res_ready
     - input
     - u_slice1
     - 0.647
     - 0.214
     - 0.433
     - 0.463
     - 0.000
     - 0.101
     - 0.101
     - 0.151
   * - res_ready
     - input
     - u_slice2
     - 0.647
     - 0.219
     - 0.428
     - 0.453
     - 0.000
     - 0.101
     - 0.101
     - 0.151
   * - res_ready
     - input
     - u_slice3
     - 0.647
     - 0.236
     - 0.411
     - 0.436
     - 0.000
     - 0.112
     - 0.112
     - 0.163
   * - res_ready
     - input
     - u_slice4
     - 0.647
     - 0.198
     - 0.449
     - 0.482
     - 0.000
     - 0.095
     - 0.095
     - 0.142
   * - res_ready
     - input
     - u_slice5
     - 0.647
     - 0.353
     - 0.294
     - 0.277
     - 0.000
     - 0.221
     - 0.221
     - 0.279
   * - res_ready
     - input
     - u_slice6
     - 0.647
     - 0.456
     - 0.191
     - 0.180
     - 0.000
     - 0.255
     - 0.255
     - 0.310
   * - res_ready
     - input
     - u_slice7
     - 0.647
     - 0.441
     - 0.206
     - 0.224
     - 0.000
     - 0.212
     - 0.212
     - 0.261
   * - rst_n
     - input
     - u_slice0
     - 0.647
     - 0.369
     - 0.278
     - 0.498
     - 0.000
     - 0.191
     - 0.191
     - 0.191
   * - rst_n
     - input
     - u_slice1
     - 0.647
     - 0.321
     - 0.326
     - 0.559
     - 0.000
     - 0.164
     - 0.164
     - 0.158
   * - rst_n
     - input
     - u_slice2
     - 0.647
     - 0.225
     - 0.422
     - 0.635
     - 0.000
     - 0.108
     - 0.108
     - 0.105
   * - rst_n
     - input
     - u_slice3
     - 0.647
     - 0.361
     - 0.286
     - 0.504
     - 0.000
     - 0.189
     - 0.189
     - 0.188
   * - rst_n
     - input
     - u_slice4
     - 0.647
     - 0.366
     - 0.281
     - 0.508
     - 0.000
     - 0.186
     - 0.186
     - 0.185
   * - rst_n
     - input
     - u_slice5
     - 0.647
     - 0.393
     - 0.254
     - 0.473
     - 0.000
     - 0.192
     - 0.192
     - 0.185
   * - rst_n
     - input
     - u_slice6
     - 0.647
     - 0.514
     - 0.133
     - 0.333
     - 0.000
     - 0.268
     - 0.268
     - 0.267
   * - rst_n
     - input
     - u_slice7
     - 0.647
     - 0.541
     - 0.106
     - 0.299
     - 0.000
     - 0.281
     - 0.281
     - 0.280
   * - qw_credit
     - output
     - u_slice0
     - 0.647
     - 0.060
     - 0.587
     - 0.775
     - 0.000
     - 0.052
     - 0.052
     - 0.067
   * - qw_credit
     - output
     - u_slice1
     - 0.647
     - 0.057
     - 0.590
     - 0.781
     - 0.000
     - 0.035
     - 0.035
     - 0.051
   * - qw_credit
     - output
     - u_slice2
     - 0.647
     - 0.104
     - 0.543
     - 0.720
     - 0.000
     - 0.116
     - 0.116
     - 0.130
   * - qw_credit
     - output
     - u_slice3
     - 0.647
     - 0.151
     - 0.496
     - 0.684
     - 0.000
     - 0.078
     - 0.078
     - 0.090
   * - qw_credit
     - output
     - u_slice4
     - 0.647
     - -0.016
     - 0.663
     - 0.853
     - 0.000
     - 0.032
     - 0.032
     - 0.047
   * - qw_credit
     - output
     - u_slice5
     - 0.647
     - 0.308
     - 0.339
     - 0.523
     - 0.000
     - 0.172
     - 0.172
     - 0.184
   * - qw_credit
     - output
     - u_slice6
     - 0.647
     - 0.469
     - 0.178
     - 0.361
     - 0.000
     - 0.335
     - 0.335
     - 0.346
   * - qw_credit
     - output
     - u_slice7
     - 0.647
     - 0.561
     - 0.086
     - 0.269
     - 0.000
     - 0.403
     - 0.403
     - 0.412
   * - res_valid
     - output
     - u_slice0
     - 0.647
     - 0.263
     - 0.384
     - 0.608
     - 0.000
     - 0.145
     - 0.145
     - 0.145
   * - res_valid
     - output
     - u_slice1
     - 0.647
     - 0.200
     - 0.447
     - 0.662
     - 0.000
     - -0.001
     - -0.001
     - 0.002
   * - res_valid
     - output
     - u_slice2
     - 0.647
     - 0.280
     - 0.367
     - 0.558
     - 0.000
     - 0.022
     - 0.022
     - 0.027
   * - res_valid
     - output
     - u_slice3
     - 0.647
     - 0.215
     - 0.432
     - 0.654
     - 0.000
     - 0.127
     - 0.127
     - 0.126
   * - res_valid
     - output
     - u_slice4
     - 0.647
     - 0.187
     - 0.460
     - 0.687
     - 0.000
     - -0.006
     - -0.006
     - -0.003
   * - res_valid
     - output
     - u_slice5
     - 0.647
     - 0.504
     - 0.143
     - 0.331
     - 0.000
     - 0.191
     - 0.191
     - 0.193
   * - res_valid
     - output
     - u_slice6
     - 0.647
     - 0.798
     - -0.151
     - 0.081
     - 0.000
     - 0.282
     - 0.282
     - 0.274
   * - res_valid
     - output
     - u_slice7
     - 0.647
     - 0.807
     - -0.160
     - 0.074
     - 0.000
     - 0.327
     - 0.327
     - 0.317
   * - res_data
     - output
     - u_slice0
     - 0.647
     - 0.146
     - 0.501
     - 0.736
     - 0.000
     - 0.052
     - 0.052
     - 0.037
   * - res_data
     - output
     - u_slice1
     - 0.647
     - 0.179
     - 0.468
     - 0.734
     - 0.000
     - 0.008
     - 0.008
     - -0.002
   * - res_data
     - output
     - u_slice2
     - 0.647
     - 0.054
     - 0.593
     - 0.863
     - 0.000
     - 0.029
     - 0.029
     - 0.006
   * - res_data
     - output
     - u_slice3
     - 0.647
     - 0.072
     - 0.575
     - 0.805
     - 0.000
     - 0.018
     - 0.018
     - -0.005
   * - res_data
     - output
     - u_slice4
     - 0.647
     - 0.097
     - 0.550
     - 0.812
     - 0.000
     - -0.004
     - -0.004
     - -0.005
   * - res_data
     - output
     - u_slice5
     - 0.647
     - 0.183
     - 0.464
     - 0.711
     - 0.000
     - 0.021
     - 0.021
     - 0.001
   * - res_data
     - output
     - u_slice6
     - 0.647
     - 0.384
     - 0.263
     - 0.510
     - 0.000
     - 0.021
     - 0.021
     - 0.004
   * - res_data
     - output
     - u_slice7
     - 0.647
     - 0.449
     - 0.198
     - 0.463
     - 0.000
     - 0.088
     - 0.088
     - 0.072
