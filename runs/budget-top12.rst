.. list-table:: Slice port budgets against flat timing, mode func, top-12 at global route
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
     - 0.410
     - 0.237
     - 0.235
     - 0.000
     - 0.186
     - 0.186
     - 0.230
   * - qw_valid
     - input
     - u_slice1
     - 0.647
     - 0.234
     - 0.413
     - 0.413
     - 0.000
     - 0.094
     - 0.094
     - 0.133
   * - qw_valid
     - input
     - u_slice2
     - 0.647
     - 0.212
     - 0.435
     - 0.432
     - 0.000
     - 0.097
     - 0.097
     - 0.138
   * - qw_valid
     - input
     - u_slice3
     - 0.647
     - 0.289
     - 0.358
     - 0.361
     - 0.000
     - 0.125
     - 0.125
     - 0.164
   * - qw_valid
     - input
     - u_slice4
     - 0.647
     - 0.298
     - 0.349
     - 0.349
     - 0.000
     - 0.138
     - 0.138
     - 0.178
   * - qw_valid
     - input
     - u_slice5
     - 0.647
     - 0.216
     - 0.431
     - 0.416
     - 0.000
     - 0.092
     - 0.092
     - 0.136
   * - qw_valid
     - input
     - u_slice6
     - 0.647
     - 0.289
     - 0.358
     - 0.351
     - 0.000
     - 0.137
     - 0.137
     - 0.178
   * - qw_valid
     - input
     - u_slice7
     - 0.647
     - 0.343
     - 0.304
     - 0.290
     - 0.000
     - 0.147
     - 0.147
     - 0.193
   * - qw_data
     - input
     - u_slice0
     - 0.647
     - 0.681
     - -0.034
     - 0.175
     - 0.000
     - 0.175
     - 0.175
     - 0.240
   * - qw_data
     - input
     - u_slice1
     - 0.647
     - 0.617
     - 0.030
     - 0.262
     - 0.000
     - 0.140
     - 0.140
     - 0.198
   * - qw_data
     - input
     - u_slice2
     - 0.647
     - 0.461
     - 0.186
     - 0.418
     - 0.000
     - 0.115
     - 0.115
     - 0.167
   * - qw_data
     - input
     - u_slice3
     - 0.647
     - 0.677
     - -0.030
     - 0.180
     - 0.000
     - 0.180
     - 0.180
     - 0.245
   * - qw_data
     - input
     - u_slice4
     - 0.647
     - 0.603
     - 0.044
     - 0.277
     - 0.000
     - 0.142
     - 0.142
     - 0.197
   * - qw_data
     - input
     - u_slice5
     - 0.647
     - 0.621
     - 0.026
     - 0.174
     - 0.000
     - 0.147
     - 0.147
     - 0.210
   * - qw_data
     - input
     - u_slice6
     - 0.647
     - 0.808
     - -0.161
     - -0.078
     - 0.000
     - 0.179
     - 0.179
     - 0.235
   * - qw_data
     - input
     - u_slice7
     - 0.647
     - 0.866
     - -0.219
     - -0.145
     - 0.000
     - 0.191
     - 0.191
     - 0.248
   * - res_ready
     - input
     - u_slice0
     - 0.647
     - 0.357
     - 0.290
     - 0.329
     - 0.000
     - 0.152
     - 0.152
     - 0.204
   * - res_ready
     - input
     - u_slice1
     - 0.647
     - 0.276
     - 0.371
     - 0.422
     - 0.000
     - 0.110
     - 0.110
     - 0.156
   * - res_ready
     - input
     - u_slice2
     - 0.647
     - 0.242
     - 0.405
     - 0.462
     - 0.000
     - 0.115
     - 0.115
     - 0.158
   * - res_ready
     - input
     - u_slice3
     - 0.647
     - 0.378
     - 0.269
     - 0.306
     - 0.000
     - 0.169
     - 0.169
     - 0.221
   * - res_ready
     - input
     - u_slice4
     - 0.647
     - 0.284
     - 0.363
     - 0.412
     - 0.000
     - 0.115
     - 0.115
     - 0.162
   * - res_ready
     - input
     - u_slice5
     - 0.647
     - 0.337
     - 0.310
     - 0.339
     - 0.000
     - 0.174
     - 0.174
     - 0.226
   * - res_ready
     - input
     - u_slice6
     - 0.647
     - 0.381
     - 0.266
     - 0.295
     - 0.000
     - 0.177
     - 0.177
     - 0.229
   * - res_ready
     - input
     - u_slice7
     - 0.647
     - 0.459
     - 0.188
     - 0.226
     - 0.000
     - 0.222
     - 0.222
     - 0.270
   * - rst_n
     - input
     - u_slice0
     - 0.647
     - 0.460
     - 0.187
     - 0.425
     - 0.000
     - 0.231
     - 0.231
     - 0.229
   * - rst_n
     - input
     - u_slice1
     - 0.647
     - 0.339
     - 0.308
     - 0.573
     - 0.000
     - 0.139
     - 0.139
     - 0.124
   * - rst_n
     - input
     - u_slice2
     - 0.647
     - 0.280
     - 0.367
     - 0.626
     - 0.000
     - 0.127
     - 0.127
     - 0.116
   * - rst_n
     - input
     - u_slice3
     - 0.647
     - 0.456
     - 0.191
     - 0.430
     - 0.000
     - 0.227
     - 0.227
     - 0.226
   * - rst_n
     - input
     - u_slice4
     - 0.647
     - 0.371
     - 0.276
     - 0.529
     - 0.000
     - 0.156
     - 0.156
     - 0.147
   * - rst_n
     - input
     - u_slice5
     - 0.647
     - 0.444
     - 0.203
     - 0.445
     - 0.000
     - 0.214
     - 0.214
     - 0.207
   * - rst_n
     - input
     - u_slice6
     - 0.647
     - 0.526
     - 0.121
     - 0.347
     - 0.000
     - 0.277
     - 0.277
     - 0.273
   * - rst_n
     - input
     - u_slice7
     - 0.647
     - 0.578
     - 0.069
     - 0.289
     - 0.000
     - 0.302
     - 0.302
     - 0.298
   * - qw_credit
     - output
     - u_slice0
     - 0.647
     - 1.694
     - -1.047
     - 0.674
     - 0.000
     - 0.116
     - 0.116
     - 0.135
   * - qw_credit
     - output
     - u_slice1
     - 0.647
     - -0.034
     - 0.681
     - 0.874
     - 0.000
     - 0.049
     - 0.049
     - 0.068
   * - qw_credit
     - output
     - u_slice2
     - 0.647
     - -0.069
     - 0.716
     - 0.914
     - 0.000
     - 0.000
     - 0.000
     - 0.022
   * - qw_credit
     - output
     - u_slice3
     - 0.647
     - 0.163
     - 0.484
     - 0.674
     - 0.000
     - 0.144
     - 0.144
     - 0.167
   * - qw_credit
     - output
     - u_slice4
     - 0.647
     - 0.060
     - 0.587
     - 0.778
     - 0.000
     - 0.068
     - 0.068
     - 0.087
   * - qw_credit
     - output
     - u_slice5
     - 0.647
     - 0.293
     - 0.354
     - 0.543
     - 0.000
     - 0.217
     - 0.217
     - 0.238
   * - qw_credit
     - output
     - u_slice6
     - 0.647
     - 0.423
     - 0.224
     - 0.415
     - 0.000
     - 0.296
     - 0.296
     - 0.316
   * - qw_credit
     - output
     - u_slice7
     - 0.647
     - 0.501
     - 0.146
     - 0.339
     - 0.000
     - 0.349
     - 0.349
     - 0.368
   * - res_valid
     - output
     - u_slice0
     - 0.647
     - 0.303
     - 0.344
     - 0.576
     - 0.000
     - 0.151
     - 0.151
     - 0.158
   * - res_valid
     - output
     - u_slice1
     - 0.647
     - 0.119
     - 0.528
     - 0.748
     - 0.000
     - 0.009
     - 0.009
     - 0.019
   * - res_valid
     - output
     - u_slice2
     - 0.647
     - 0.236
     - 0.411
     - 0.660
     - 0.000
     - 0.007
     - 0.007
     - 0.011
   * - res_valid
     - output
     - u_slice3
     - 0.647
     - 0.311
     - 0.336
     - 0.558
     - 0.000
     - 0.123
     - 0.123
     - 0.133
   * - res_valid
     - output
     - u_slice4
     - 0.647
     - 0.206
     - 0.441
     - 0.658
     - 0.000
     - 0.017
     - 0.017
     - 0.028
   * - res_valid
     - output
     - u_slice5
     - 0.647
     - 0.368
     - 0.279
     - 0.493
     - 0.000
     - 0.146
     - 0.146
     - 0.154
   * - res_valid
     - output
     - u_slice6
     - 0.647
     - 0.575
     - 0.072
     - 0.284
     - 0.000
     - 0.183
     - 0.183
     - 0.192
   * - res_valid
     - output
     - u_slice7
     - 0.647
     - 0.554
     - 0.093
     - 0.321
     - 0.000
     - 0.247
     - 0.247
     - 0.250
   * - res_data
     - output
     - u_slice0
     - 0.647
     - 0.105
     - 0.542
     - 0.796
     - 0.000
     - 0.041
     - 0.041
     - 0.039
   * - res_data
     - output
     - u_slice1
     - 0.647
     - 0.147
     - 0.500
     - 0.749
     - 0.000
     - -0.009
     - -0.009
     - -0.003
   * - res_data
     - output
     - u_slice2
     - 0.647
     - 0.045
     - 0.602
     - 0.876
     - 0.000
     - -0.012
     - -0.012
     - -0.001
   * - res_data
     - output
     - u_slice3
     - 0.647
     - 0.077
     - 0.570
     - 0.812
     - 0.000
     - 0.011
     - 0.011
     - 0.014
   * - res_data
     - output
     - u_slice4
     - 0.647
     - 0.082
     - 0.565
     - 0.838
     - 0.000
     - -0.004
     - -0.004
     - -0.003
   * - res_data
     - output
     - u_slice5
     - 0.647
     - 0.042
     - 0.605
     - 0.859
     - 0.000
     - -0.110
     - -0.110
     - -0.115
   * - res_data
     - output
     - u_slice6
     - 0.647
     - 0.269
     - 0.378
     - 0.605
     - 0.000
     - -0.012
     - -0.012
     - -0.013
   * - res_data
     - output
     - u_slice7
     - 0.647
     - 0.315
     - 0.332
     - 0.576
     - 0.000
     - -0.022
     - -0.022
     - -0.030
