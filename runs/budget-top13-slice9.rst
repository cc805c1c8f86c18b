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
     - Before: setup budget (ns)
     - Before: setup margin (ns)
     - Before: hold budget (ns)
     - Before: hold margin (ns)
   * - qw_valid
     - input
     - u_slice0
     - 0.647
     - 0.333
     - 0.314
     - 0.368
     - 0.000
     - 0.175
     - 0.175
     - 0.249
     - 0.647
     - 0.314
     - 0.000
     - 0.175
   * - qw_valid
     - input
     - u_slice1
     - 0.647
     - 0.263
     - 0.384
     - 0.421
     - 0.000
     - 0.122
     - 0.122
     - 0.201
     - 0.647
     - 0.384
     - 0.000
     - 0.123
   * - qw_valid
     - input
     - u_slice2
     - 0.647
     - 0.178
     - 0.469
     - 0.512
     - 0.000
     - 0.077
     - 0.077
     - 0.110
     - 0.647
     - 0.469
     - 0.000
     - 0.077
   * - qw_valid
     - input
     - u_slice3
     - 0.647
     - 0.268
     - 0.379
     - 0.425
     - 0.000
     - 0.138
     - 0.138
     - 0.215
     - 0.647
     - 0.379
     - 0.000
     - 0.138
   * - qw_valid
     - input
     - u_slice4
     - 0.647
     - 0.186
     - 0.461
     - 0.520
     - 0.000
     - 0.100
     - 0.100
     - 0.170
     - 0.647
     - 0.461
     - 0.000
     - 0.100
   * - qw_valid
     - input
     - u_slice5
     - 0.647
     - 0.336
     - 0.311
     - 0.347
     - 0.000
     - 0.171
     - 0.171
     - 0.253
     - 0.647
     - 0.311
     - 0.000
     - 0.172
   * - qw_valid
     - input
     - u_slice6
     - 0.647
     - 0.307
     - 0.340
     - 0.389
     - 0.000
     - 0.154
     - 0.154
     - 0.226
     - 0.647
     - 0.340
     - 0.000
     - 0.154
   * - qw_valid
     - input
     - u_slice7
     - 0.647
     - 0.264
     - 0.383
     - 0.435
     - 0.000
     - 0.121
     - 0.121
     - 0.192
     - 0.647
     - 0.383
     - 0.000
     - 0.121
   * - qw_data
     - input
     - u_slice0
     - 0.770
     - 0.568
     - 0.202
     - 0.273
     - 0.000
     - 0.185
     - 0.185
     - 0.250
     - 0.647
     - 0.075
     - 0.000
     - 0.182
   * - qw_data
     - input
     - u_slice1
     - 0.770
     - 0.528
     - 0.242
     - 0.332
     - 0.000
     - 0.132
     - 0.132
     - 0.188
     - 0.647
     - 0.116
     - 0.000
     - 0.130
   * - qw_data
     - input
     - u_slice2
     - 0.770
     - 0.350
     - 0.420
     - 0.519
     - 0.000
     - 0.068
     - 0.068
     - 0.121
     - 0.647
     - 0.297
     - 0.000
     - 0.067
   * - qw_data
     - input
     - u_slice3
     - 0.770
     - 0.564
     - 0.206
     - 0.274
     - 0.000
     - 0.176
     - 0.176
     - 0.240
     - 0.647
     - 0.087
     - 0.000
     - 0.174
   * - qw_data
     - input
     - u_slice4
     - 0.770
     - 0.509
     - 0.261
     - 0.352
     - 0.000
     - 0.140
     - 0.140
     - 0.198
     - 0.647
     - 0.136
     - 0.000
     - 0.139
   * - qw_data
     - input
     - u_slice5
     - 0.770
     - 0.547
     - 0.223
     - 0.244
     - 0.000
     - 0.117
     - 0.117
     - 0.180
     - 0.647
     - 0.100
     - 0.000
     - 0.117
   * - qw_data
     - input
     - u_slice6
     - 0.770
     - 0.689
     - 0.081
     - 0.073
     - 0.000
     - 0.182
     - 0.182
     - 0.251
     - 0.647
     - -0.039
     - 0.000
     - 0.183
   * - qw_data
     - input
     - u_slice7
     - 0.770
     - 0.736
     - 0.034
     - 0.008
     - 0.000
     - 0.202
     - 0.202
     - 0.273
     - 0.647
     - -0.091
     - 0.000
     - 0.204
   * - res_ready
     - input
     - u_slice0
     - 0.647
     - 0.261
     - 0.386
     - 0.358
     - 0.000
     - 0.125
     - 0.125
     - 0.188
     - 0.647
     - 0.384
     - 0.000
     - 0.127
   * - res_ready
     - input
     - u_slice1
     - 0.647
     - 0.210
     - 0.437
     - 0.417
     - 0.000
     - 0.099
     - 0.099
     - 0.159
     - 0.647
     - 0.433
     - 0.000
     - 0.101
   * - res_ready
     - input
     - u_slice2
     - 0.647
     - 0.216
     - 0.431
     - 0.405
     - 0.000
     - 0.100
     - 0.100
     - 0.160
     - 0.647
     - 0.428
     - 0.000
     - 0.101
   * - res_ready
     - input
     - u_slice3
     - 0.647
     - 0.233
     - 0.414
     - 0.389
     - 0.000
     - 0.109
     - 0.109
     - 0.171
     - 0.647
     - 0.411
     - 0.000
     - 0.112
   * - res_ready
     - input
     - u_slice4
     - 0.647
     - 0.194
     - 0.453
     - 0.437
     - 0.000
     - 0.092
     - 0.092
     - 0.150
     - 0.647
     - 0.449
     - 0.000
     - 0.095
   * - res_ready
     - input
     - u_slice5
     - 0.647
     - 0.348
     - 0.299
     - 0.249
     - 0.000
     - 0.216
     - 0.216
     - 0.284
     - 0.647
     - 0.294
     - 0.000
     - 0.221
   * - res_ready
     - input
     - u_slice6
     - 0.647
     - 0.450
     - 0.197
     - 0.151
     - 0.000
     - 0.249
     - 0.249
     - 0.315
     - 0.647
     - 0.191
     - 0.000
     - 0.255
   * - res_ready
     - input
     - u_slice7
     - 0.647
     - 0.439
     - 0.208
     - 0.183
     - 0.000
     - 0.210
     - 0.210
     - 0.270
     - 0.647
     - 0.206
     - 0.000
     - 0.212
   * - rst_n
     - input
     - u_slice0
     - 0.647
     - 0.369
     - 0.278
     - 0.496
     - 0.000
     - 0.191
     - 0.191
     - 0.193
     - 0.647
     - 0.278
     - 0.000
     - 0.191
   * - rst_n
     - input
     - u_slice1
     - 0.647
     - 0.322
     - 0.325
     - 0.556
     - 0.000
     - 0.164
     - 0.164
     - 0.160
     - 0.647
     - 0.326
     - 0.000
     - 0.164
   * - rst_n
     - input
     - u_slice2
     - 0.647
     - 0.226
     - 0.421
     - 0.633
     - 0.000
     - 0.108
     - 0.108
     - 0.108
     - 0.647
     - 0.422
     - 0.000
     - 0.108
   * - rst_n
     - input
     - u_slice3
     - 0.647
     - 0.362
     - 0.285
     - 0.502
     - 0.000
     - 0.189
     - 0.189
     - 0.190
     - 0.647
     - 0.286
     - 0.000
     - 0.189
   * - rst_n
     - input
     - u_slice4
     - 0.647
     - 0.367
     - 0.280
     - 0.505
     - 0.000
     - 0.186
     - 0.186
     - 0.188
     - 0.647
     - 0.281
     - 0.000
     - 0.186
   * - rst_n
     - input
     - u_slice5
     - 0.647
     - 0.394
     - 0.253
     - 0.471
     - 0.000
     - 0.192
     - 0.192
     - 0.187
     - 0.647
     - 0.254
     - 0.000
     - 0.192
   * - rst_n
     - input
     - u_slice6
     - 0.647
     - 0.515
     - 0.132
     - 0.330
     - 0.000
     - 0.268
     - 0.268
     - 0.269
     - 0.647
     - 0.133
     - 0.000
     - 0.268
   * - rst_n
     - input
     - u_slice7
     - 0.647
     - 0.542
     - 0.105
     - 0.297
     - 0.000
     - 0.281
     - 0.281
     - 0.282
     - 0.647
     - 0.106
     - 0.000
     - 0.281
   * - qw_credit
     - output
     - u_slice0
     - 0.647
     - 0.064
     - 0.583
     - 0.762
     - 0.000
     - 0.056
     - 0.056
     - 0.080
     - 0.647
     - 0.587
     - 0.000
     - 0.052
   * - qw_credit
     - output
     - u_slice1
     - 0.647
     - 0.075
     - 0.572
     - 0.767
     - 0.000
     - 0.039
     - 0.039
     - 0.064
     - 0.647
     - 0.590
     - 0.000
     - 0.035
   * - qw_credit
     - output
     - u_slice2
     - 0.647
     - 0.115
     - 0.532
     - 0.704
     - 0.000
     - 0.124
     - 0.124
     - 0.146
     - 0.647
     - 0.543
     - 0.000
     - 0.116
   * - qw_credit
     - output
     - u_slice3
     - 0.647
     - 0.154
     - 0.493
     - 0.671
     - 0.000
     - 0.082
     - 0.082
     - 0.103
     - 0.647
     - 0.496
     - 0.000
     - 0.078
   * - qw_credit
     - output
     - u_slice4
     - 0.647
     - -0.012
     - 0.659
     - 0.839
     - 0.000
     - 0.037
     - 0.037
     - 0.060
     - 0.647
     - 0.663
     - 0.000
     - 0.032
   * - qw_credit
     - output
     - u_slice5
     - 0.647
     - 0.312
     - 0.335
     - 0.510
     - 0.000
     - 0.221
     - 0.221
     - 0.242
     - 0.647
     - 0.339
     - 0.000
     - 0.172
   * - qw_credit
     - output
     - u_slice6
     - 0.647
     - 0.475
     - 0.172
     - 0.346
     - 0.000
     - 0.341
     - 0.341
     - 0.360
     - 0.647
     - 0.178
     - 0.000
     - 0.335
   * - qw_credit
     - output
     - u_slice7
     - 0.647
     - 0.567
     - 0.080
     - 0.255
     - 0.000
     - 0.408
     - 0.408
     - 0.426
     - 0.647
     - 0.086
     - 0.000
     - 0.403
   * - res_valid
     - output
     - u_slice0
     - 0.840
     - 0.263
     - 0.577
     - 0.608
     - -0.021
     - 0.146
     - 0.167
     - 0.148
     - 0.647
     - 0.384
     - 0.000
     - 0.145
   * - res_valid
     - output
     - u_slice1
     - 0.840
     - 0.200
     - 0.640
     - 0.663
     - -0.021
     - 0.000
     - 0.021
     - 0.005
     - 0.647
     - 0.447
     - 0.000
     - -0.001
   * - res_valid
     - output
     - u_slice2
     - 0.840
     - 0.280
     - 0.560
     - 0.558
     - -0.021
     - 0.024
     - 0.045
     - 0.030
     - 0.647
     - 0.367
     - 0.000
     - 0.022
   * - res_valid
     - output
     - u_slice3
     - 0.840
     - 0.215
     - 0.625
     - 0.654
     - -0.021
     - 0.127
     - 0.148
     - 0.129
     - 0.647
     - 0.432
     - 0.000
     - 0.127
   * - res_valid
     - output
     - u_slice4
     - 0.840
     - 0.187
     - 0.653
     - 0.687
     - -0.021
     - -0.005
     - 0.016
     - 0.000
     - 0.647
     - 0.460
     - 0.000
     - -0.006
   * - res_valid
     - output
     - u_slice5
     - 0.840
     - 0.505
     - 0.335
     - 0.331
     - -0.021
     - 0.193
     - 0.214
     - 0.196
     - 0.647
     - 0.143
     - 0.000
     - 0.191
   * - res_valid
     - output
     - u_slice6
     - 0.840
     - 0.797
     - 0.043
     - 0.081
     - -0.021
     - 0.282
     - 0.303
     - 0.277
     - 0.647
     - -0.151
     - 0.000
     - 0.282
   * - res_valid
     - output
     - u_slice7
     - 0.840
     - 0.806
     - 0.034
     - 0.074
     - -0.021
     - 0.327
     - 0.348
     - 0.320
     - 0.647
     - -0.160
     - 0.000
     - 0.327
   * - res_data
     - output
     - u_slice0
     - 0.647
     - 0.143
     - 0.504
     - 0.703
     - -0.019
     - 0.052
     - 0.071
     - 0.036
     - 0.647
     - 0.501
     - 0.000
     - 0.052
   * - res_data
     - output
     - u_slice1
     - 0.647
     - 0.179
     - 0.468
     - 0.736
     - -0.019
     - 0.009
     - 0.028
     - -0.004
     - 0.647
     - 0.468
     - 0.000
     - 0.008
   * - res_data
     - output
     - u_slice2
     - 0.647
     - 0.051
     - 0.596
     - 0.862
     - -0.019
     - 0.029
     - 0.048
     - 0.001
     - 0.647
     - 0.593
     - 0.000
     - 0.029
   * - res_data
     - output
     - u_slice3
     - 0.647
     - 0.075
     - 0.572
     - 0.812
     - -0.019
     - 0.017
     - 0.036
     - -0.004
     - 0.647
     - 0.575
     - 0.000
     - 0.018
   * - res_data
     - output
     - u_slice4
     - 0.647
     - 0.096
     - 0.551
     - 0.820
     - -0.019
     - -0.004
     - 0.015
     - -0.010
     - 0.647
     - 0.550
     - 0.000
     - -0.004
   * - res_data
     - output
     - u_slice5
     - 0.647
     - 0.182
     - 0.465
     - 0.711
     - -0.019
     - 0.021
     - 0.040
     - -0.002
     - 0.647
     - 0.464
     - 0.000
     - 0.021
   * - res_data
     - output
     - u_slice6
     - 0.647
     - 0.383
     - 0.264
     - 0.508
     - -0.019
     - 0.021
     - 0.040
     - 0.001
     - 0.647
     - 0.263
     - 0.000
     - 0.021
   * - res_data
     - output
     - u_slice7
     - 0.647
     - 0.448
     - 0.199
     - 0.461
     - -0.019
     - 0.090
     - 0.109
     - 0.069
     - 0.647
     - 0.198
     - 0.000
     - 0.088
