# Loop-level rate runs (rate-15)

Made by `make rate-runs`.

The shot link runs at 100 M records per second. Rates are taken between 10% and 90% of each case's shots, and of its words for the output rate.

| Case | Columns | Mean S | Split | Manager | M shots/s | M words/s | Lane passes per cycle | M SRAM accesses/s | Input held | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| rate_full_nominal_4col_100 | 4 | 100 | 0.2000 | ideal | 96.0 | 115.8 | 0.591,0.551,0.087,0.000 | 0.0 | 0.0% | PASS |
| rate_full_nominal_4col_100 | 4 | 100 | 0.2000 | pending | 96.0 | 115.8 | 0.589,0.544,0.095,0.000 | 12.2 | 0.0% | PASS |
| rate_full_small_4col_16 | 4 | 16 | 0.2000 | ideal | 73.0 | 92.2 | 0.229,0.234,0.234,0.237 | 0.0 | 19.9% | PASS |
| rate_full_small_4col_16 | 4 | 16 | 0.2000 | pending | 71.8 | 90.7 | 0.234,0.230,0.230,0.226 | 8.7 | 21.3% | PASS |
| rate_full_small_4col_21 | 4 | 21 | 0.2000 | ideal | 89.2 | 111.3 | 0.281,0.286,0.285,0.290 | 0.0 | 3.6% | PASS |
| rate_full_small_4col_21 | 4 | 21 | 0.2000 | pending | 87.8 | 109.6 | 0.277,0.281,0.281,0.286 | 10.8 | 5.1% | PASS |
| rate_full_small_4col_22 | 4 | 22 | 0.2000 | ideal | 92.0 | 113.7 | 0.290,0.293,0.296,0.299 | 0.0 | 0.4% | PASS |
| rate_full_small_4col_22 | 4 | 22 | 0.2000 | pending | 90.9 | 113.1 | 0.291,0.289,0.292,0.291 | 11.3 | 1.8% | PASS |
| rate_full_small_4col_24 | 4 | 24 | 0.2000 | ideal | 92.4 | 114.0 | 0.292,0.295,0.296,0.300 | 0.0 | 0.1% | PASS |
| rate_full_small_4col_24 | 4 | 24 | 0.2000 | pending | 92.4 | 114.1 | 0.292,0.295,0.296,0.300 | 11.9 | 0.1% | PASS |
| rate_full_small_4col_28 | 4 | 28 | 0.2000 | ideal | 93.3 | 114.4 | 0.294,0.298,0.299,0.304 | 0.0 | 0.0% | PASS |
| rate_full_small_4col_28 | 4 | 28 | 0.2000 | pending | 93.3 | 114.4 | 0.294,0.298,0.299,0.304 | 11.2 | 0.0% | PASS |
| rate_full_small_3col_22 | 3 | 22 | 0.2000 | ideal | 76.0 | 94.6 | 0.243,0.243,0.243,0.243 | 0.0 | 18.0% | PASS |
| rate_full_small_3col_22 | 3 | 22 | 0.2000 | pending | 74.1 | 92.2 | 0.237,0.237,0.237,0.236 | 12.1 | 20.1% | PASS |
| rate_full_small_3col_28 | 3 | 28 | 0.2000 | ideal | 88.7 | 109.5 | 0.283,0.285,0.284,0.283 | 0.0 | 5.2% | PASS |
| rate_full_small_3col_28 | 3 | 28 | 0.2000 | pending | 86.7 | 107.0 | 0.278,0.277,0.278,0.276 | 14.4 | 7.4% | PASS |
| rate_full_small_3col_29 | 3 | 29 | 0.2000 | ideal | 90.6 | 111.8 | 0.290,0.289,0.290,0.290 | 0.0 | 3.1% | PASS |
| rate_full_small_3col_29 | 3 | 29 | 0.2000 | pending | 88.6 | 109.3 | 0.285,0.283,0.284,0.282 | 14.6 | 5.5% | PASS |
| rate_full_small_3col_30 | 3 | 30 | 0.2000 | ideal | 92.5 | 114.1 | 0.297,0.295,0.296,0.296 | 0.0 | 1.0% | PASS |
| rate_full_small_3col_30 | 3 | 30 | 0.2000 | pending | 90.4 | 111.5 | 0.290,0.289,0.289,0.289 | 15.3 | 3.6% | PASS |
| rate_full_small_3col_33 | 3 | 33 | 0.2000 | ideal | 94.1 | 114.6 | 0.320,0.317,0.284,0.284 | 0.0 | 0.0% | PASS |
| rate_full_small_3col_33 | 3 | 33 | 0.2000 | pending | 94.0 | 114.6 | 0.315,0.311,0.292,0.286 | 15.2 | 0.0% | PASS |
| rate_full_small_2col_48 | 2 | 48 | 0.2000 | ideal | 79.7 | 97.3 | 0.257,0.256,0.252,0.256 | 0.0 | 16.1% | PASS |
| rate_full_small_2col_48 | 2 | 48 | 0.2000 | pending | 78.2 | 95.5 | 0.250,0.250,0.255,0.246 | 18.9 | 17.7% | PASS |
| rate_full_small_2col_62 | 2 | 62 | 0.2000 | ideal | 89.4 | 108.8 | 0.294,0.276,0.290,0.284 | 0.0 | 6.3% | PASS |
| rate_full_small_2col_62 | 2 | 62 | 0.2000 | pending | 88.1 | 107.1 | 0.295,0.293,0.275,0.265 | 22.2 | 7.7% | PASS |
| rate_full_small_2col_63 | 2 | 63 | 0.2000 | ideal | 89.9 | 109.4 | 0.285,0.295,0.281,0.289 | 0.0 | 5.7% | PASS |
| rate_full_small_2col_63 | 2 | 63 | 0.2000 | pending | 88.5 | 107.7 | 0.307,0.278,0.274,0.274 | 21.8 | 7.2% | PASS |
| rate_full_small_2col_64 | 2 | 64 | 0.2000 | ideal | 90.5 | 110.1 | 0.285,0.292,0.301,0.282 | 0.0 | 4.9% | PASS |
| rate_full_small_2col_64 | 2 | 64 | 0.2000 | pending | 89.2 | 108.5 | 0.306,0.288,0.276,0.272 | 21.6 | 6.5% | PASS |
| rate_full_small_2col_65 | 2 | 65 | 0.2000 | ideal | 91.3 | 110.9 | 0.294,0.288,0.296,0.290 | 0.0 | 4.0% | PASS |
| rate_full_small_2col_65 | 2 | 65 | 0.2000 | pending | 89.9 | 109.2 | 0.302,0.278,0.283,0.286 | 22.5 | 5.7% | PASS |
| rate_full_small_2col_66 | 2 | 66 | 0.2000 | ideal | 91.9 | 111.6 | 0.295,0.301,0.287,0.292 | 0.0 | 3.5% | PASS |
| rate_full_small_2col_66 | 2 | 66 | 0.2000 | pending | 90.5 | 109.9 | 0.291,0.288,0.296,0.283 | 22.1 | 5.2% | PASS |
| rate_full_small_2col_70 | 2 | 70 | 0.2000 | ideal | 94.1 | 114.2 | 0.303,0.304,0.300,0.297 | 0.0 | 1.0% | PASS |
| rate_full_small_2col_70 | 2 | 70 | 0.2000 | pending | 92.7 | 112.5 | 0.311,0.293,0.291,0.291 | 23.1 | 2.6% | PASS |
| rate_full_small_2col_80 | 2 | 80 | 0.2000 | ideal | 95.8 | 115.2 | 0.442,0.417,0.345,0.022 | 0.0 | 0.0% | PASS |
| rate_full_small_2col_80 | 2 | 80 | 0.2000 | pending | 95.7 | 115.2 | 0.420,0.414,0.346,0.043 | 24.5 | 0.0% | PASS |
| rate_full_small_16col_21 | 16 | 21 | 0.2000 | ideal | 89.8 | 111.9 | 0.286,0.287,0.287,0.288 | 0.0 | 3.0% | PASS |
| rate_full_small_16col_21 | 16 | 21 | 0.2000 | pending | 88.2 | 110.0 | 0.282,0.282,0.282,0.283 | 2.8 | 4.8% | PASS |
| rate_full_small_16col_22 | 16 | 22 | 0.2000 | ideal | 91.9 | 113.8 | 0.293,0.294,0.294,0.295 | 0.0 | 0.6% | PASS |
| rate_full_small_16col_22 | 16 | 22 | 0.2000 | pending | 91.3 | 113.6 | 0.291,0.292,0.293,0.293 | 2.9 | 1.5% | PASS |
| rate_full_small_16col_24 | 16 | 24 | 0.2000 | ideal | 92.3 | 114.1 | 0.294,0.296,0.295,0.296 | 0.0 | 0.2% | PASS |
| rate_full_small_16col_24 | 16 | 24 | 0.2000 | pending | 92.2 | 114.1 | 0.294,0.295,0.295,0.296 | 2.8 | 0.4% | PASS |
| rate_full_mid_4col_40 | 4 | 40 | 0.2000 | ideal | 94.6 | 115.0 | 0.387,0.383,0.233,0.208 | 0.0 | 0.0% | PASS |
| rate_full_mid_4col_40 | 4 | 40 | 0.2000 | pending | 94.6 | 115.0 | 0.387,0.383,0.233,0.208 | 11.8 | 0.0% | PASS |
| rate_full_mid_4col_50 | 4 | 50 | 0.2000 | ideal | 95.1 | 115.3 | 0.405,0.406,0.407,0.000 | 0.0 | 0.0% | PASS |
| rate_full_mid_4col_50 | 4 | 50 | 0.2000 | pending | 95.1 | 115.2 | 0.405,0.406,0.407,0.000 | 11.9 | 0.0% | PASS |
| rate_full_mid_4col_60 | 4 | 60 | 0.2000 | ideal | 95.4 | 115.5 | 0.407,0.407,0.406,0.000 | 0.0 | 0.0% | PASS |
| rate_full_mid_4col_60 | 4 | 60 | 0.2000 | pending | 95.4 | 115.5 | 0.407,0.407,0.406,0.000 | 11.8 | 0.0% | PASS |
| rate_full_mid_4col_80 | 4 | 80 | 0.2000 | ideal | 95.8 | 115.7 | 0.461,0.439,0.326,0.000 | 0.0 | 0.0% | PASS |
| rate_full_mid_4col_80 | 4 | 80 | 0.2000 | pending | 95.8 | 115.7 | 0.461,0.439,0.326,0.000 | 12.1 | 0.0% | PASS |
| rate_full_mid_4col_200 | 4 | 200 | 0.2000 | ideal | 96.5 | 115.9 | 0.622,0.613,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_mid_4col_200 | 4 | 200 | 0.2000 | pending | 96.5 | 115.9 | 0.622,0.613,0.000,0.000 | 11.9 | 0.0% | PASS |
| rate_full_mid_4col_500 | 4 | 500 | 0.2000 | ideal | 96.8 | 115.5 | 0.606,0.633,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_mid_4col_500 | 4 | 500 | 0.2000 | pending | 96.8 | 115.5 | 0.606,0.633,0.000,0.000 | 7.4 | 0.0% | PASS |
| rate_full_mid_3col_100 | 3 | 100 | 0.2000 | ideal | 96.0 | 115.5 | 0.586,0.556,0.085,0.000 | 0.0 | 0.0% | PASS |
| rate_full_mid_3col_100 | 3 | 100 | 0.2000 | pending | 96.0 | 115.5 | 0.582,0.549,0.097,0.000 | 16.4 | 0.0% | PASS |
| rate_full_mid_2col_100 | 2 | 100 | 0.2000 | ideal | 96.0 | 115.3 | 0.592,0.543,0.095,0.000 | 0.0 | 0.0% | PASS |
| rate_full_mid_2col_100 | 2 | 100 | 0.2000 | pending | 96.0 | 115.3 | 0.588,0.532,0.110,0.000 | 23.9 | 0.0% | PASS |
| rate_full_nominal_16col_100 | 16 | 100 | 0.2000 | ideal | 96.0 | 116.1 | 0.578,0.533,0.118,0.000 | 0.0 | 0.0% | PASS |
| rate_full_nominal_16col_100 | 16 | 100 | 0.2000 | pending | 96.0 | 116.1 | 0.575,0.529,0.125,0.000 | 3.2 | 0.0% | PASS |
| rate_full_dense_4col_1000 | 4 | 1000 | 0.2000 | ideal | 96.9 | 115.5 | 0.607,0.633,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_dense_4col_1000 | 4 | 1000 | 0.2000 | pending | 96.9 | 115.5 | 0.607,0.633,0.000,0.000 | 7.3 | 0.0% | PASS |
| rate_full_dense_4col_2000 | 4 | 2000 | 0.2000 | ideal | 96.9 | 115.5 | 0.608,0.633,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_dense_4col_2000 | 4 | 2000 | 0.2000 | pending | 96.9 | 115.5 | 0.608,0.633,0.000,0.000 | 7.7 | 0.0% | PASS |
| rate_full_dense_4col_4000 | 4 | 4000 | 0.2000 | ideal | 97.0 | 115.0 | 0.605,0.634,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_dense_4col_4000 | 4 | 4000 | 0.2000 | pending | 97.0 | 115.0 | 0.605,0.634,0.000,0.000 | 9.4 | 0.0% | PASS |
| rate_full_dense_4col_6000 | 4 | 6000 | 0.2000 | ideal | 95.8 | 114.4 | 0.605,0.622,0.000,0.000 | 0.0 | 0.7% | PASS |
| rate_full_dense_4col_6000 | 4 | 6000 | 0.2000 | pending | 95.8 | 114.4 | 0.605,0.622,0.000,0.000 | 13.1 | 0.7% | PASS |
| rate_full_dense_4col_10000 | 4 | 10000 | 0.2000 | ideal | 91.4 | 108.7 | 0.578,0.587,0.000,0.000 | 0.0 | 5.5% | PASS |
| rate_full_dense_4col_10000 | 4 | 10000 | 0.2000 | pending | 91.0 | 108.2 | 0.576,0.584,0.000,0.000 | 18.1 | 5.9% | PASS |
| rate_full_dense_4col_15000 | 4 | 15000 | 0.2000 | ideal | 87.7 | 104.6 | 0.554,0.565,0.000,0.000 | 0.0 | 9.3% | FAIL: 87.73 M shots/s is below 90 M |
| rate_full_dense_4col_15000 | 4 | 15000 | 0.2000 | pending | 86.6 | 103.2 | 0.547,0.558,0.000,0.000 | 39.9 | 10.4% | FAIL: 86.64 M shots/s is below 90 M |
| rate_full_dense_4col_20000 | 4 | 20000 | 0.2000 | ideal | 85.2 | 101.8 | 0.539,0.548,0.000,0.000 | 0.0 | 12.0% | PASS |
| rate_full_dense_4col_20000 | 4 | 20000 | 0.2000 | pending | 82.5 | 98.6 | 0.522,0.531,0.000,0.000 | 47.5 | 14.7% | PASS |
| rate_full_dense_3col_1000 | 3 | 1000 | 0.2000 | ideal | 96.9 | 115.1 | 0.620,0.621,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_dense_3col_1000 | 3 | 1000 | 0.2000 | pending | 96.9 | 115.1 | 0.620,0.621,0.000,0.000 | 10.4 | 0.0% | PASS |
| rate_full_dense_3col_4000 | 3 | 4000 | 0.2000 | ideal | 97.0 | 114.5 | 0.622,0.616,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_dense_3col_4000 | 3 | 4000 | 0.2000 | pending | 97.0 | 114.5 | 0.622,0.616,0.000,0.000 | 13.0 | 0.0% | PASS |
| rate_full_dense_3col_10000 | 3 | 10000 | 0.2000 | ideal | 90.9 | 109.1 | 0.585,0.584,0.000,0.000 | 0.0 | 5.8% | PASS |
| rate_full_dense_3col_10000 | 3 | 10000 | 0.2000 | pending | 90.3 | 108.4 | 0.581,0.581,0.000,0.000 | 23.8 | 6.4% | PASS |
| rate_full_dense_2col_1000 | 2 | 1000 | 0.2000 | ideal | 96.9 | 114.2 | 0.594,0.646,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_dense_2col_1000 | 2 | 1000 | 0.2000 | pending | 96.9 | 114.2 | 0.594,0.646,0.000,0.000 | 15.4 | 0.0% | PASS |
| rate_full_dense_2col_4000 | 2 | 4000 | 0.2000 | ideal | 97.0 | 114.0 | 0.596,0.642,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_dense_2col_4000 | 2 | 4000 | 0.2000 | pending | 97.0 | 114.0 | 0.596,0.642,0.000,0.000 | 19.2 | 0.0% | PASS |
| rate_full_dense_2col_10000 | 2 | 10000 | 0.2000 | ideal | 89.3 | 107.8 | 0.563,0.595,0.000,0.000 | 0.0 | 7.4% | PASS |
| rate_full_dense_2col_10000 | 2 | 10000 | 0.2000 | pending | 88.2 | 107.0 | 0.557,0.588,0.000,0.000 | 33.7 | 8.5% | PASS |
| rate_full_dense_16col_1000 | 16 | 1000 | 0.2000 | ideal | 96.9 | 115.9 | 0.617,0.622,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_dense_16col_1000 | 16 | 1000 | 0.2000 | pending | 96.9 | 115.9 | 0.617,0.622,0.000,0.000 | 3.3 | 0.0% | PASS |
| rate_full_dense_16col_4000 | 16 | 4000 | 0.2000 | ideal | 96.0 | 113.3 | 0.612,0.614,0.000,0.000 | 0.0 | 1.0% | PASS |
| rate_full_dense_16col_4000 | 16 | 4000 | 0.2000 | pending | 96.0 | 113.3 | 0.612,0.614,0.000,0.000 | 14.9 | 1.0% | PASS |
| rate_full_corner_4col_100 | 4 | 100 | 0.2000 | ideal | 69.3 | 116.6 | 0.426,0.419,0.318,0.076 | 0.0 | 27.4% | PASS |
| rate_full_corner_4col_100 | 4 | 100 | 0.2000 | pending | 69.3 | 116.6 | 0.425,0.419,0.338,0.057 | 25.6 | 27.4% | PASS |
| rate_full_nominal_4col_100_trap | 4 | 100 | 0.2000 | ideal | 96.0 | 115.7 | 0.588,0.541,0.099,0.000 | 0.0 | 0.0% | PASS |
| rate_full_nominal_4col_100_trap | 4 | 100 | 0.2000 | pending | 96.0 | 115.7 | 0.586,0.530,0.113,0.000 | 12.3 | 0.0% | PASS |
| rate_full_small_4col_16_trap | 4 | 16 | 0.2000 | ideal | 72.9 | 92.1 | 0.229,0.233,0.233,0.238 | 0.0 | 20.0% | PASS |
| rate_full_small_4col_16_trap | 4 | 16 | 0.2000 | pending | 71.7 | 90.6 | 0.226,0.229,0.230,0.234 | 8.9 | 21.4% | PASS |
| rate_full_small_4col_21_trap | 4 | 21 | 0.2000 | ideal | 89.2 | 111.2 | 0.280,0.285,0.286,0.289 | 0.0 | 3.6% | PASS |
| rate_full_small_4col_21_trap | 4 | 21 | 0.2000 | pending | 87.8 | 109.6 | 0.276,0.281,0.282,0.285 | 10.6 | 5.0% | PASS |
| rate_full_small_4col_22_trap | 4 | 22 | 0.2000 | ideal | 92.0 | 113.8 | 0.290,0.295,0.295,0.298 | 0.0 | 0.4% | PASS |
| rate_full_small_4col_22_trap | 4 | 22 | 0.2000 | pending | 91.0 | 113.2 | 0.287,0.291,0.291,0.295 | 11.1 | 1.6% | PASS |
| rate_full_small_4col_24_trap | 4 | 24 | 0.2000 | ideal | 92.5 | 114.0 | 0.292,0.295,0.296,0.301 | 0.0 | 0.1% | PASS |
| rate_full_small_4col_24_trap | 4 | 24 | 0.2000 | pending | 92.5 | 114.0 | 0.292,0.295,0.296,0.301 | 11.8 | 0.1% | PASS |
| rate_full_small_4col_28_trap | 4 | 28 | 0.2000 | ideal | 93.4 | 114.4 | 0.297,0.299,0.299,0.301 | 0.0 | 0.0% | PASS |
| rate_full_small_4col_28_trap | 4 | 28 | 0.2000 | pending | 93.4 | 114.4 | 0.294,0.299,0.299,0.304 | 11.6 | 0.0% | PASS |
| rate_full_small_3col_22_trap | 3 | 22 | 0.2000 | ideal | 76.0 | 94.6 | 0.243,0.243,0.243,0.242 | 0.0 | 18.1% | PASS |
| rate_full_small_3col_22_trap | 3 | 22 | 0.2000 | pending | 74.1 | 92.2 | 0.237,0.237,0.236,0.237 | 12.1 | 20.2% | PASS |
| rate_full_small_3col_28_trap | 3 | 28 | 0.2000 | ideal | 88.8 | 109.8 | 0.284,0.285,0.285,0.283 | 0.0 | 5.2% | PASS |
| rate_full_small_3col_28_trap | 3 | 28 | 0.2000 | pending | 86.7 | 107.2 | 0.277,0.279,0.278,0.277 | 14.0 | 7.4% | PASS |
| rate_full_small_3col_29_trap | 3 | 29 | 0.2000 | ideal | 90.7 | 111.9 | 0.290,0.290,0.290,0.289 | 0.0 | 3.1% | PASS |
| rate_full_small_3col_29_trap | 3 | 29 | 0.2000 | pending | 88.6 | 109.3 | 0.284,0.284,0.282,0.283 | 14.7 | 5.5% | PASS |
| rate_full_small_3col_30_trap | 3 | 30 | 0.2000 | ideal | 92.6 | 114.2 | 0.298,0.296,0.296,0.296 | 0.0 | 0.9% | PASS |
| rate_full_small_3col_30_trap | 3 | 30 | 0.2000 | pending | 90.5 | 111.7 | 0.291,0.290,0.289,0.289 | 14.8 | 3.3% | PASS |
| rate_full_small_3col_33_trap | 3 | 33 | 0.2000 | ideal | 94.1 | 114.6 | 0.319,0.317,0.285,0.283 | 0.0 | 0.0% | PASS |
| rate_full_small_3col_33_trap | 3 | 33 | 0.2000 | pending | 94.0 | 114.6 | 0.315,0.311,0.290,0.288 | 15.8 | 0.0% | PASS |
| rate_full_small_2col_48_trap | 2 | 48 | 0.2000 | ideal | 79.7 | 97.3 | 0.255,0.256,0.257,0.252 | 0.0 | 16.1% | PASS |
| rate_full_small_2col_48_trap | 2 | 48 | 0.2000 | pending | 78.2 | 95.5 | 0.254,0.249,0.249,0.249 | 19.7 | 17.6% | PASS |
| rate_full_small_2col_62_trap | 2 | 62 | 0.2000 | ideal | 89.5 | 108.8 | 0.282,0.289,0.293,0.281 | 0.0 | 6.2% | PASS |
| rate_full_small_2col_62_trap | 2 | 62 | 0.2000 | pending | 88.0 | 107.0 | 0.286,0.276,0.277,0.287 | 22.1 | 7.7% | PASS |
| rate_full_small_2col_63_trap | 2 | 63 | 0.2000 | ideal | 90.1 | 109.6 | 0.294,0.288,0.290,0.282 | 0.0 | 5.4% | PASS |
| rate_full_small_2col_63_trap | 2 | 63 | 0.2000 | pending | 88.7 | 107.9 | 0.291,0.290,0.283,0.272 | 21.9 | 7.0% | PASS |
| rate_full_small_2col_64_trap | 2 | 64 | 0.2000 | ideal | 90.7 | 110.3 | 0.288,0.301,0.288,0.284 | 0.0 | 4.7% | PASS |
| rate_full_small_2col_64_trap | 2 | 64 | 0.2000 | pending | 89.3 | 108.6 | 0.281,0.304,0.278,0.280 | 22.0 | 6.5% | PASS |
| rate_full_small_2col_65_trap | 2 | 65 | 0.2000 | ideal | 91.1 | 110.8 | 0.296,0.293,0.290,0.287 | 0.0 | 4.3% | PASS |
| rate_full_small_2col_65_trap | 2 | 65 | 0.2000 | pending | 89.7 | 109.1 | 0.295,0.275,0.306,0.271 | 22.4 | 6.0% | PASS |
| rate_full_small_2col_66_trap | 2 | 66 | 0.2000 | ideal | 91.8 | 111.6 | 0.297,0.296,0.293,0.289 | 0.0 | 3.5% | PASS |
| rate_full_small_2col_66_trap | 2 | 66 | 0.2000 | pending | 90.5 | 109.9 | 0.285,0.304,0.271,0.298 | 22.7 | 5.2% | PASS |
| rate_full_small_2col_70_trap | 2 | 70 | 0.2000 | ideal | 94.0 | 114.2 | 0.303,0.298,0.297,0.307 | 0.0 | 1.0% | PASS |
| rate_full_small_2col_70_trap | 2 | 70 | 0.2000 | pending | 92.6 | 112.6 | 0.287,0.291,0.320,0.289 | 22.5 | 2.7% | PASS |
| rate_full_small_2col_80_trap | 2 | 80 | 0.2000 | ideal | 95.8 | 115.2 | 0.439,0.420,0.342,0.026 | 0.0 | 0.0% | PASS |
| rate_full_small_2col_80_trap | 2 | 80 | 0.2000 | pending | 95.7 | 115.2 | 0.416,0.409,0.348,0.051 | 23.3 | 0.0% | PASS |
| rate_full_small_16col_21_trap | 16 | 21 | 0.2000 | ideal | 89.8 | 112.0 | 0.286,0.287,0.286,0.289 | 0.0 | 3.0% | PASS |
| rate_full_small_16col_21_trap | 16 | 21 | 0.2000 | pending | 88.2 | 110.0 | 0.282,0.282,0.281,0.283 | 2.8 | 4.6% | PASS |
| rate_full_small_16col_22_trap | 16 | 22 | 0.2000 | ideal | 91.9 | 113.8 | 0.293,0.294,0.294,0.296 | 0.0 | 0.6% | PASS |
| rate_full_small_16col_22_trap | 16 | 22 | 0.2000 | pending | 91.2 | 113.5 | 0.291,0.292,0.291,0.293 | 3.0 | 1.6% | PASS |
| rate_full_small_16col_24_trap | 16 | 24 | 0.2000 | ideal | 92.4 | 114.2 | 0.294,0.296,0.295,0.296 | 0.0 | 0.2% | PASS |
| rate_full_small_16col_24_trap | 16 | 24 | 0.2000 | pending | 92.3 | 114.2 | 0.294,0.296,0.295,0.296 | 3.0 | 0.4% | PASS |
| rate_full_mid_4col_40_trap | 4 | 40 | 0.2000 | ideal | 94.6 | 115.0 | 0.386,0.383,0.233,0.210 | 0.0 | 0.0% | PASS |
| rate_full_mid_4col_40_trap | 4 | 40 | 0.2000 | pending | 94.6 | 115.0 | 0.386,0.382,0.234,0.210 | 12.2 | 0.0% | PASS |
| rate_full_mid_4col_50_trap | 4 | 50 | 0.2000 | ideal | 95.1 | 115.3 | 0.405,0.406,0.406,0.000 | 0.0 | 0.0% | PASS |
| rate_full_mid_4col_50_trap | 4 | 50 | 0.2000 | pending | 95.1 | 115.3 | 0.405,0.406,0.406,0.001 | 12.0 | 0.0% | PASS |
| rate_full_mid_4col_60_trap | 4 | 60 | 0.2000 | ideal | 95.4 | 115.5 | 0.408,0.407,0.406,0.000 | 0.0 | 0.0% | PASS |
| rate_full_mid_4col_60_trap | 4 | 60 | 0.2000 | pending | 95.4 | 115.5 | 0.408,0.407,0.406,0.000 | 11.9 | 0.0% | PASS |
| rate_full_mid_4col_80_trap | 4 | 80 | 0.2000 | ideal | 95.8 | 115.6 | 0.459,0.439,0.328,0.000 | 0.0 | 0.0% | PASS |
| rate_full_mid_4col_80_trap | 4 | 80 | 0.2000 | pending | 95.8 | 115.6 | 0.459,0.439,0.328,0.000 | 11.8 | 0.0% | PASS |
| rate_full_mid_4col_200_trap | 4 | 200 | 0.2000 | ideal | 96.5 | 115.9 | 0.623,0.613,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_mid_4col_200_trap | 4 | 200 | 0.2000 | pending | 96.5 | 115.9 | 0.623,0.613,0.000,0.000 | 11.9 | 0.0% | PASS |
| rate_full_mid_4col_500_trap | 4 | 500 | 0.2000 | ideal | 96.8 | 115.5 | 0.608,0.631,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_mid_4col_500_trap | 4 | 500 | 0.2000 | pending | 96.8 | 115.5 | 0.608,0.631,0.000,0.000 | 7.4 | 0.0% | PASS |
| rate_full_mid_3col_100_trap | 3 | 100 | 0.2000 | ideal | 96.0 | 115.7 | 0.586,0.547,0.096,0.000 | 0.0 | 0.0% | PASS |
| rate_full_mid_3col_100_trap | 3 | 100 | 0.2000 | pending | 96.0 | 115.7 | 0.580,0.543,0.105,0.000 | 15.8 | 0.0% | PASS |
| rate_full_mid_2col_100_trap | 2 | 100 | 0.2000 | ideal | 96.0 | 115.3 | 0.589,0.537,0.102,0.000 | 0.0 | 0.0% | PASS |
| rate_full_mid_2col_100_trap | 2 | 100 | 0.2000 | pending | 96.0 | 115.3 | 0.586,0.529,0.114,0.000 | 24.0 | 0.0% | PASS |
| rate_full_nominal_16col_100_trap | 16 | 100 | 0.2000 | ideal | 96.0 | 116.1 | 0.584,0.548,0.097,0.000 | 0.0 | 0.0% | PASS |
| rate_full_nominal_16col_100_trap | 16 | 100 | 0.2000 | pending | 96.0 | 116.1 | 0.582,0.544,0.103,0.000 | 3.3 | 0.0% | PASS |
| rate_full_dense_4col_1000_trap | 4 | 1000 | 0.2000 | ideal | 96.9 | 115.5 | 0.607,0.633,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_dense_4col_1000_trap | 4 | 1000 | 0.2000 | pending | 96.9 | 115.5 | 0.607,0.633,0.000,0.000 | 7.5 | 0.0% | PASS |
| rate_full_dense_4col_2000_trap | 4 | 2000 | 0.2000 | ideal | 96.9 | 115.5 | 0.608,0.633,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_dense_4col_2000_trap | 4 | 2000 | 0.2000 | pending | 96.9 | 115.5 | 0.608,0.633,0.000,0.000 | 7.7 | 0.0% | PASS |
| rate_full_dense_4col_4000_trap | 4 | 4000 | 0.2000 | ideal | 97.0 | 115.0 | 0.607,0.633,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_dense_4col_4000_trap | 4 | 4000 | 0.2000 | pending | 97.0 | 115.0 | 0.607,0.633,0.000,0.000 | 9.4 | 0.0% | PASS |
| rate_full_dense_4col_6000_trap | 4 | 6000 | 0.2000 | ideal | 95.6 | 114.2 | 0.606,0.621,0.000,0.000 | 0.0 | 0.9% | PASS |
| rate_full_dense_4col_6000_trap | 4 | 6000 | 0.2000 | pending | 95.6 | 114.2 | 0.606,0.621,0.000,0.000 | 13.7 | 0.9% | PASS |
| rate_full_dense_4col_10000_trap | 4 | 10000 | 0.2000 | ideal | 91.3 | 108.7 | 0.577,0.589,0.000,0.000 | 0.0 | 5.5% | PASS |
| rate_full_dense_4col_10000_trap | 4 | 10000 | 0.2000 | pending | 90.9 | 108.3 | 0.574,0.586,0.000,0.000 | 19.3 | 5.9% | PASS |
| rate_full_dense_4col_15000_trap | 4 | 15000 | 0.2000 | ideal | 87.7 | 104.6 | 0.555,0.564,0.000,0.000 | 0.0 | 9.3% | FAIL: 87.72 M shots/s is below 90 M |
| rate_full_dense_4col_15000_trap | 4 | 15000 | 0.2000 | pending | 86.6 | 103.2 | 0.547,0.557,0.000,0.000 | 40.5 | 10.5% | FAIL: 86.59 M shots/s is below 90 M |
| rate_full_dense_4col_20000_trap | 4 | 20000 | 0.2000 | ideal | 85.1 | 101.8 | 0.538,0.548,0.000,0.000 | 0.0 | 12.0% | PASS |
| rate_full_dense_4col_20000_trap | 4 | 20000 | 0.2000 | pending | 82.3 | 98.4 | 0.520,0.530,0.000,0.000 | 47.4 | 14.9% | PASS |
| rate_full_dense_3col_1000_trap | 3 | 1000 | 0.2000 | ideal | 96.9 | 115.0 | 0.620,0.621,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_dense_3col_1000_trap | 3 | 1000 | 0.2000 | pending | 96.9 | 115.0 | 0.620,0.621,0.000,0.000 | 10.7 | 0.0% | PASS |
| rate_full_dense_3col_4000_trap | 3 | 4000 | 0.2000 | ideal | 97.0 | 114.4 | 0.624,0.615,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_dense_3col_4000_trap | 3 | 4000 | 0.2000 | pending | 97.0 | 114.4 | 0.624,0.615,0.000,0.000 | 12.6 | 0.0% | PASS |
| rate_full_dense_3col_10000_trap | 3 | 10000 | 0.2000 | ideal | 90.8 | 109.0 | 0.583,0.586,0.000,0.000 | 0.0 | 5.9% | PASS |
| rate_full_dense_3col_10000_trap | 3 | 10000 | 0.2000 | pending | 90.3 | 108.4 | 0.579,0.582,0.000,0.000 | 24.7 | 6.5% | PASS |
| rate_full_dense_2col_1000_trap | 2 | 1000 | 0.2000 | ideal | 96.9 | 114.4 | 0.593,0.648,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_dense_2col_1000_trap | 2 | 1000 | 0.2000 | pending | 96.9 | 114.4 | 0.593,0.648,0.000,0.000 | 15.1 | 0.0% | PASS |
| rate_full_dense_2col_4000_trap | 2 | 4000 | 0.2000 | ideal | 96.9 | 113.8 | 0.595,0.643,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_dense_2col_4000_trap | 2 | 4000 | 0.2000 | pending | 96.9 | 113.8 | 0.595,0.643,0.000,0.000 | 18.4 | 0.0% | PASS |
| rate_full_dense_2col_10000_trap | 2 | 10000 | 0.2000 | ideal | 89.2 | 107.8 | 0.563,0.596,0.000,0.000 | 0.0 | 7.5% | PASS |
| rate_full_dense_2col_10000_trap | 2 | 10000 | 0.2000 | pending | 88.3 | 107.2 | 0.557,0.590,0.000,0.000 | 33.5 | 8.4% | PASS |
| rate_full_dense_16col_1000_trap | 16 | 1000 | 0.2000 | ideal | 96.9 | 115.8 | 0.615,0.623,0.000,0.000 | 0.0 | 0.0% | PASS |
| rate_full_dense_16col_1000_trap | 16 | 1000 | 0.2000 | pending | 96.9 | 115.8 | 0.615,0.623,0.000,0.000 | 3.0 | 0.0% | PASS |
| rate_full_dense_16col_4000_trap | 16 | 4000 | 0.2000 | ideal | 96.0 | 113.3 | 0.612,0.614,0.000,0.000 | 0.0 | 1.0% | PASS |
| rate_full_dense_16col_4000_trap | 16 | 4000 | 0.2000 | pending | 96.0 | 113.3 | 0.612,0.614,0.000,0.000 | 15.4 | 1.0% | PASS |
| rate_full_corner_4col_100_trap | 4 | 100 | 0.2000 | ideal | 71.7 | 116.6 | 0.438,0.433,0.305,0.063 | 0.0 | 24.8% | PASS |
| rate_full_corner_4col_100_trap | 4 | 100 | 0.2000 | pending | 71.7 | 116.6 | 0.440,0.431,0.331,0.037 | 25.9 | 24.8% | PASS |
| rate_corner | 4 | 100 | 0.2000 | ideal | 98.4 | 116.5 | 0.454,0.425,0.471,0.098 | 0.0 | 0.0% | PASS |
| rate_corner | 4 | 100 | 0.2000 | pending | 98.4 | 116.5 | 0.454,0.424,0.471,0.098 | 30.3 | 0.0% | PASS |
| rate_corner_trap | 4 | 100 | 0.2000 | ideal | 98.4 | 116.5 | 0.471,0.423,0.483,0.107 | 0.0 | 0.0% | PASS |
| rate_corner_trap | 4 | 100 | 0.2000 | pending | 98.4 | 116.6 | 0.471,0.418,0.390,0.203 | 27.5 | 0.0% | PASS |
| rate_nominal | 4 | 100 | 0.2000 | ideal | 96.5 | 116.3 | 0.518,0.402,0.288,0.036 | 0.0 | 0.0% | PASS |
| rate_nominal | 4 | 100 | 0.2000 | pending | 96.5 | 116.3 | 0.518,0.402,0.288,0.036 | 13.0 | 0.0% | PASS |
| rate_nominal_trap | 4 | 100 | 0.2000 | ideal | 96.5 | 116.5 | 0.493,0.475,0.244,0.036 | 0.0 | 0.0% | PASS |
| rate_nominal_trap | 4 | 100 | 0.2000 | pending | 96.5 | 116.3 | 0.493,0.475,0.244,0.036 | 10.6 | 0.0% | PASS |
| rate_small_2col | 2 | 62 | 0.2003 | ideal | 93.5 | 109.8 | 0.283,0.287,0.283,0.327 | 0.0 | 0.0% | PASS |
| rate_small_2col | 2 | 62 | 0.2003 | pending | 91.4 | 107.9 | 0.277,0.281,0.277,0.320 | 25.6 | 0.0% | PASS |
| rate_small_2col_trap | 2 | 62 | 0.2003 | ideal | 94.5 | 109.7 | 0.290,0.283,0.286,0.326 | 0.0 | 0.0% | PASS |
| rate_small_2col_trap | 2 | 62 | 0.2003 | pending | 92.4 | 107.5 | 0.284,0.276,0.280,0.318 | 25.0 | 0.0% | PASS |
| rate_small_3col | 3 | 29 | 0.2002 | ideal | 88.5 | 111.2 | 0.281,0.282,0.269,0.294 | 0.0 | 0.0% | PASS |
| rate_small_3col | 3 | 29 | 0.2002 | pending | 86.5 | 108.6 | 0.275,0.276,0.263,0.287 | 16.6 | 0.0% | PASS |
| rate_small_3col_trap | 3 | 29 | 0.2002 | ideal | 88.6 | 110.8 | 0.285,0.274,0.291,0.291 | 0.0 | 0.0% | PASS |
| rate_small_3col_trap | 3 | 29 | 0.2002 | pending | 86.6 | 108.6 | 0.279,0.268,0.284,0.283 | 21.6 | 0.0% | PASS |
| rate_small_4col | 4 | 21 | 0.2004 | ideal | 85.6 | 109.8 | 0.258,0.291,0.274,0.273 | 0.0 | 0.0% | PASS |
| rate_small_4col | 4 | 21 | 0.2004 | pending | 81.6 | 106.3 | 0.246,0.277,0.261,0.260 | 17.3 | 0.0% | PASS |
| rate_small_4col_trap | 4 | 21 | 0.2004 | ideal | 85.2 | 108.8 | 0.253,0.276,0.278,0.278 | 0.0 | 0.0% | PASS |
| rate_small_4col_trap | 4 | 21 | 0.2004 | pending | 81.7 | 106.3 | 0.242,0.265,0.266,0.266 | 15.6 | 0.0% | PASS |

| Case | Mix | Generator command |
|---|---|---|
| rate_full_nominal_4col_100 | nominal, 100 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 31 --columns 4 --stripes 4 --rows 100 --shots 100 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_4col_16 | small, 16 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 33 --columns 4 --stripes 4 --rows 500 --shots 16 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_4col_21 | small, 21 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 32 --columns 4 --stripes 4 --rows 400 --shots 21 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_4col_22 | small, 22 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 65 --columns 4 --stripes 4 --rows 364 --shots 22 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_4col_24 | small, 24 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 42 --columns 4 --stripes 4 --rows 340 --shots 24 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_4col_28 | small, 28 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 43 --columns 4 --stripes 4 --rows 290 --shots 28 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_3col_22 | small, 22 shots per subfield at 3 columns, a fifth split | `fsc_gen --seed 35 --columns 3 --stripes 4 --rows 500 --shots 22 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_3col_28 | small, 28 shots per subfield at 3 columns, a fifth split | `fsc_gen --seed 74 --columns 3 --stripes 4 --rows 381 --shots 28 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_3col_29 | small, 29 shots per subfield at 3 columns, a fifth split | `fsc_gen --seed 34 --columns 3 --stripes 4 --rows 380 --shots 29 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_3col_30 | small, 30 shots per subfield at 3 columns, a fifth split | `fsc_gen --seed 88 --columns 3 --stripes 4 --rows 356 --shots 30 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_3col_33 | small, 33 shots per subfield at 3 columns, a fifth split | `fsc_gen --seed 44 --columns 3 --stripes 4 --rows 330 --shots 33 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_2col_48 | small, 48 shots per subfield at 2 columns, a fifth split | `fsc_gen --seed 37 --columns 2 --stripes 4 --rows 340 --shots 48 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_2col_62 | small, 62 shots per subfield at 2 columns, a fifth split | `fsc_gen --seed 36 --columns 2 --stripes 4 --rows 270 --shots 62 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_2col_63 | small, 63 shots per subfield at 2 columns, a fifth split | `fsc_gen --seed 73 --columns 2 --stripes 4 --rows 254 --shots 63 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_2col_64 | small, 64 shots per subfield at 2 columns, a fifth split | `fsc_gen --seed 61 --columns 2 --stripes 4 --rows 250 --shots 64 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_2col_65 | small, 65 shots per subfield at 2 columns, a fifth split | `fsc_gen --seed 86 --columns 2 --stripes 4 --rows 247 --shots 65 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_2col_66 | small, 66 shots per subfield at 2 columns, a fifth split | `fsc_gen --seed 87 --columns 2 --stripes 4 --rows 243 --shots 66 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_2col_70 | small, 70 shots per subfield at 2 columns, a fifth split | `fsc_gen --seed 45 --columns 2 --stripes 4 --rows 240 --shots 70 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_2col_80 | small, 80 shots per subfield at 2 columns, a fifth split | `fsc_gen --seed 46 --columns 2 --stripes 4 --rows 210 --shots 80 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_16col_21 | small, 21 shots per subfield at 16 columns, a fifth split | `fsc_gen --seed 70 --columns 16 --stripes 4 --rows 96 --shots 21 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_16col_22 | small, 22 shots per subfield at 16 columns, a fifth split | `fsc_gen --seed 71 --columns 16 --stripes 4 --rows 91 --shots 22 --split 0.2 --corner 0 --packet 64` |
| rate_full_small_16col_24 | small, 24 shots per subfield at 16 columns, a fifth split | `fsc_gen --seed 72 --columns 16 --stripes 4 --rows 84 --shots 24 --split 0.2 --corner 0 --packet 64` |
| rate_full_mid_4col_40 | mid, 40 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 49 --columns 4 --stripes 4 --rows 200 --shots 40 --split 0.2 --corner 0 --packet 64` |
| rate_full_mid_4col_50 | mid, 50 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 50 --columns 4 --stripes 4 --rows 160 --shots 50 --split 0.2 --corner 0 --packet 64` |
| rate_full_mid_4col_60 | mid, 60 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 51 --columns 4 --stripes 4 --rows 140 --shots 60 --split 0.2 --corner 0 --packet 64` |
| rate_full_mid_4col_80 | mid, 80 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 52 --columns 4 --stripes 4 --rows 100 --shots 80 --split 0.2 --corner 0 --packet 64` |
| rate_full_mid_4col_200 | mid, 200 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 53 --columns 4 --stripes 4 --rows 150 --shots 200 --split 0.2 --corner 0 --packet 64` |
| rate_full_mid_4col_500 | mid, 500 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 54 --columns 4 --stripes 2 --rows 120 --shots 500 --split 0.2 --corner 0 --packet 64` |
| rate_full_mid_3col_100 | mid, 100 shots per subfield at 3 columns, a fifth split | `fsc_gen --seed 75 --columns 3 --stripes 4 --rows 107 --shots 100 --split 0.2 --corner 0 --packet 64` |
| rate_full_mid_2col_100 | mid, 100 shots per subfield at 2 columns, a fifth split | `fsc_gen --seed 76 --columns 2 --stripes 4 --rows 160 --shots 100 --split 0.2 --corner 0 --packet 64` |
| rate_full_nominal_16col_100 | nominal, 100 shots per subfield at 16 columns, a fifth split | `fsc_gen --seed 77 --columns 16 --stripes 4 --rows 20 --shots 100 --split 0.2 --corner 0 --packet 64` |
| rate_full_dense_4col_1000 | dense, 1000 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 47 --columns 4 --stripes 2 --rows 50 --shots 1000 --split 0.2 --corner 0 --packet 64` |
| rate_full_dense_4col_2000 | dense, 2000 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 48 --columns 4 --stripes 2 --rows 27 --shots 2000 --split 0.2 --corner 0 --packet 64` |
| rate_full_dense_4col_4000 | dense, 4000 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 38 --columns 4 --stripes 2 --rows 5 --shots 4000 --split 0.2 --corner 0 --packet 64` |
| rate_full_dense_4col_6000 | dense, 6000 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 55 --columns 4 --stripes 2 --rows 4 --shots 6000 --split 0.2 --corner 0 --packet 64` |
| rate_full_dense_4col_10000 | dense, 10000 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 56 --columns 4 --stripes 2 --rows 3 --shots 10000 --split 0.2 --corner 0 --packet 64` |
| rate_full_dense_4col_15000 | dense, 15000 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 39 --columns 4 --stripes 2 --rows 3 --shots 15000 --split 0.2 --corner 0 --packet 64` |
| rate_full_dense_4col_20000 | dense, 20000 shots per subfield at 4 columns, a fifth split | `fsc_gen --seed 40 --columns 4 --stripes 2 --rows 3 --shots 20000 --split 0.2 --corner 0 --packet 64` |
| rate_full_dense_3col_1000 | dense, 1000 shots per subfield at 3 columns, a fifth split | `fsc_gen --seed 78 --columns 3 --stripes 2 --rows 21 --shots 1000 --split 0.2 --corner 0 --packet 64` |
| rate_full_dense_3col_4000 | dense, 4000 shots per subfield at 3 columns, a fifth split | `fsc_gen --seed 79 --columns 3 --stripes 2 --rows 5 --shots 4000 --split 0.2 --corner 0 --packet 64` |
| rate_full_dense_3col_10000 | dense, 10000 shots per subfield at 3 columns, a fifth split | `fsc_gen --seed 80 --columns 3 --stripes 2 --rows 3 --shots 10000 --split 0.2 --corner 0 --packet 64` |
| rate_full_dense_2col_1000 | dense, 1000 shots per subfield at 2 columns, a fifth split | `fsc_gen --seed 81 --columns 2 --stripes 2 --rows 32 --shots 1000 --split 0.2 --corner 0 --packet 64` |
| rate_full_dense_2col_4000 | dense, 4000 shots per subfield at 2 columns, a fifth split | `fsc_gen --seed 82 --columns 2 --stripes 2 --rows 8 --shots 4000 --split 0.2 --corner 0 --packet 64` |
| rate_full_dense_2col_10000 | dense, 10000 shots per subfield at 2 columns, a fifth split | `fsc_gen --seed 83 --columns 2 --stripes 2 --rows 4 --shots 10000 --split 0.2 --corner 0 --packet 64` |
| rate_full_dense_16col_1000 | dense, 1000 shots per subfield at 16 columns, a fifth split | `fsc_gen --seed 84 --columns 16 --stripes 2 --rows 4 --shots 1000 --split 0.2 --corner 0 --packet 64` |
| rate_full_dense_16col_4000 | dense, 4000 shots per subfield at 16 columns, a fifth split | `fsc_gen --seed 85 --columns 16 --stripes 2 --rows 2 --shots 4000 --split 0.2 --corner 0 --packet 64` |
| rate_full_corner_4col_100 | corner, 100 shots per subfield at 4 columns, corners wherever a subfield has both hard edges | `fsc_gen --seed 41 --columns 4 --stripes 4 --rows 100 --shots 100 --split 0.2 --corner 1 --packet 64` |
| rate_full_nominal_4col_100_trap | nominal, 100 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 31 --columns 4 --stripes 4 --rows 100 --shots 100 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_4col_16_trap | small, 16 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 33 --columns 4 --stripes 4 --rows 500 --shots 16 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_4col_21_trap | small, 21 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 32 --columns 4 --stripes 4 --rows 400 --shots 21 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_4col_22_trap | small, 22 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 65 --columns 4 --stripes 4 --rows 364 --shots 22 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_4col_24_trap | small, 24 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 42 --columns 4 --stripes 4 --rows 340 --shots 24 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_4col_28_trap | small, 28 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 43 --columns 4 --stripes 4 --rows 290 --shots 28 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_3col_22_trap | small, 22 shots per subfield at 3 columns, a fifth split, trapezoid tables | `fsc_gen --seed 35 --columns 3 --stripes 4 --rows 500 --shots 22 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_3col_28_trap | small, 28 shots per subfield at 3 columns, a fifth split, trapezoid tables | `fsc_gen --seed 74 --columns 3 --stripes 4 --rows 381 --shots 28 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_3col_29_trap | small, 29 shots per subfield at 3 columns, a fifth split, trapezoid tables | `fsc_gen --seed 34 --columns 3 --stripes 4 --rows 380 --shots 29 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_3col_30_trap | small, 30 shots per subfield at 3 columns, a fifth split, trapezoid tables | `fsc_gen --seed 88 --columns 3 --stripes 4 --rows 356 --shots 30 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_3col_33_trap | small, 33 shots per subfield at 3 columns, a fifth split, trapezoid tables | `fsc_gen --seed 44 --columns 3 --stripes 4 --rows 330 --shots 33 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_2col_48_trap | small, 48 shots per subfield at 2 columns, a fifth split, trapezoid tables | `fsc_gen --seed 37 --columns 2 --stripes 4 --rows 340 --shots 48 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_2col_62_trap | small, 62 shots per subfield at 2 columns, a fifth split, trapezoid tables | `fsc_gen --seed 36 --columns 2 --stripes 4 --rows 270 --shots 62 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_2col_63_trap | small, 63 shots per subfield at 2 columns, a fifth split, trapezoid tables | `fsc_gen --seed 73 --columns 2 --stripes 4 --rows 254 --shots 63 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_2col_64_trap | small, 64 shots per subfield at 2 columns, a fifth split, trapezoid tables | `fsc_gen --seed 61 --columns 2 --stripes 4 --rows 250 --shots 64 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_2col_65_trap | small, 65 shots per subfield at 2 columns, a fifth split, trapezoid tables | `fsc_gen --seed 86 --columns 2 --stripes 4 --rows 247 --shots 65 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_2col_66_trap | small, 66 shots per subfield at 2 columns, a fifth split, trapezoid tables | `fsc_gen --seed 87 --columns 2 --stripes 4 --rows 243 --shots 66 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_2col_70_trap | small, 70 shots per subfield at 2 columns, a fifth split, trapezoid tables | `fsc_gen --seed 45 --columns 2 --stripes 4 --rows 240 --shots 70 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_2col_80_trap | small, 80 shots per subfield at 2 columns, a fifth split, trapezoid tables | `fsc_gen --seed 46 --columns 2 --stripes 4 --rows 210 --shots 80 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_16col_21_trap | small, 21 shots per subfield at 16 columns, a fifth split, trapezoid tables | `fsc_gen --seed 70 --columns 16 --stripes 4 --rows 96 --shots 21 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_16col_22_trap | small, 22 shots per subfield at 16 columns, a fifth split, trapezoid tables | `fsc_gen --seed 71 --columns 16 --stripes 4 --rows 91 --shots 22 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_small_16col_24_trap | small, 24 shots per subfield at 16 columns, a fifth split, trapezoid tables | `fsc_gen --seed 72 --columns 16 --stripes 4 --rows 84 --shots 24 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_mid_4col_40_trap | mid, 40 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 49 --columns 4 --stripes 4 --rows 200 --shots 40 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_mid_4col_50_trap | mid, 50 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 50 --columns 4 --stripes 4 --rows 160 --shots 50 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_mid_4col_60_trap | mid, 60 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 51 --columns 4 --stripes 4 --rows 140 --shots 60 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_mid_4col_80_trap | mid, 80 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 52 --columns 4 --stripes 4 --rows 100 --shots 80 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_mid_4col_200_trap | mid, 200 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 53 --columns 4 --stripes 4 --rows 150 --shots 200 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_mid_4col_500_trap | mid, 500 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 54 --columns 4 --stripes 2 --rows 120 --shots 500 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_mid_3col_100_trap | mid, 100 shots per subfield at 3 columns, a fifth split, trapezoid tables | `fsc_gen --seed 75 --columns 3 --stripes 4 --rows 107 --shots 100 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_mid_2col_100_trap | mid, 100 shots per subfield at 2 columns, a fifth split, trapezoid tables | `fsc_gen --seed 76 --columns 2 --stripes 4 --rows 160 --shots 100 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_nominal_16col_100_trap | nominal, 100 shots per subfield at 16 columns, a fifth split, trapezoid tables | `fsc_gen --seed 77 --columns 16 --stripes 4 --rows 20 --shots 100 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_dense_4col_1000_trap | dense, 1000 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 47 --columns 4 --stripes 2 --rows 50 --shots 1000 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_dense_4col_2000_trap | dense, 2000 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 48 --columns 4 --stripes 2 --rows 27 --shots 2000 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_dense_4col_4000_trap | dense, 4000 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 38 --columns 4 --stripes 2 --rows 5 --shots 4000 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_dense_4col_6000_trap | dense, 6000 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 55 --columns 4 --stripes 2 --rows 4 --shots 6000 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_dense_4col_10000_trap | dense, 10000 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 56 --columns 4 --stripes 2 --rows 3 --shots 10000 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_dense_4col_15000_trap | dense, 15000 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 39 --columns 4 --stripes 2 --rows 3 --shots 15000 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_dense_4col_20000_trap | dense, 20000 shots per subfield at 4 columns, a fifth split, trapezoid tables | `fsc_gen --seed 40 --columns 4 --stripes 2 --rows 3 --shots 20000 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_dense_3col_1000_trap | dense, 1000 shots per subfield at 3 columns, a fifth split, trapezoid tables | `fsc_gen --seed 78 --columns 3 --stripes 2 --rows 21 --shots 1000 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_dense_3col_4000_trap | dense, 4000 shots per subfield at 3 columns, a fifth split, trapezoid tables | `fsc_gen --seed 79 --columns 3 --stripes 2 --rows 5 --shots 4000 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_dense_3col_10000_trap | dense, 10000 shots per subfield at 3 columns, a fifth split, trapezoid tables | `fsc_gen --seed 80 --columns 3 --stripes 2 --rows 3 --shots 10000 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_dense_2col_1000_trap | dense, 1000 shots per subfield at 2 columns, a fifth split, trapezoid tables | `fsc_gen --seed 81 --columns 2 --stripes 2 --rows 32 --shots 1000 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_dense_2col_4000_trap | dense, 4000 shots per subfield at 2 columns, a fifth split, trapezoid tables | `fsc_gen --seed 82 --columns 2 --stripes 2 --rows 8 --shots 4000 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_dense_2col_10000_trap | dense, 10000 shots per subfield at 2 columns, a fifth split, trapezoid tables | `fsc_gen --seed 83 --columns 2 --stripes 2 --rows 4 --shots 10000 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_dense_16col_1000_trap | dense, 1000 shots per subfield at 16 columns, a fifth split, trapezoid tables | `fsc_gen --seed 84 --columns 16 --stripes 2 --rows 4 --shots 1000 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_dense_16col_4000_trap | dense, 4000 shots per subfield at 16 columns, a fifth split, trapezoid tables | `fsc_gen --seed 85 --columns 16 --stripes 2 --rows 2 --shots 4000 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_full_corner_4col_100_trap | corner, 100 shots per subfield at 4 columns, corners wherever a subfield has both hard edges, trapezoid tables | `fsc_gen --seed 41 --columns 4 --stripes 4 --rows 100 --shots 100 --split 0.2 --corner 1 --packet 64 --trapezoid` |
| rate_corner | corner-heavy, 100 shots per subfield, a fifth split, corners wherever possible | `fsc_gen --seed 18 --columns 4 --stripes 2 --rows 2 --shots 100 --split 0.2 --corner 1 --packet 64` |
| rate_corner_trap | corner-heavy, 100 shots per subfield, a fifth split, corners wherever possible, trapezoid tables | `fsc_gen --seed 18 --columns 4 --stripes 2 --rows 2 --shots 100 --split 0.2 --corner 1 --packet 64 --trapezoid` |
| rate_nominal | nominal, 100 shots per subfield, a fifth split | `fsc_gen --seed 11 --columns 4 --stripes 2 --rows 4 --shots 100 --split 0.2 --corner 0 --packet 64` |
| rate_nominal_trap | nominal, 100 shots per subfield, a fifth split, trapezoid tables | `fsc_gen --seed 11 --columns 4 --stripes 2 --rows 4 --shots 100 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_small_2col | small, 62 shots per subfield at 2 columns | `fsc_gen --seed 16 --columns 2 --stripes 2 --rows 6 --shots 62 --split 0.2 --corner 0 --packet 64` |
| rate_small_2col_trap | small, 62 shots per subfield at 2 columns, trapezoid tables | `fsc_gen --seed 16 --columns 2 --stripes 2 --rows 6 --shots 62 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_small_3col | small, 29 shots per subfield at 3 columns | `fsc_gen --seed 14 --columns 3 --stripes 2 --rows 6 --shots 29 --split 0.2 --corner 0 --packet 64` |
| rate_small_3col_trap | small, 29 shots per subfield at 3 columns, trapezoid tables | `fsc_gen --seed 14 --columns 3 --stripes 2 --rows 6 --shots 29 --split 0.2 --corner 0 --packet 64 --trapezoid` |
| rate_small_4col | small, 21 shots per subfield at 4 columns | `fsc_gen --seed 12 --columns 4 --stripes 2 --rows 6 --shots 21 --split 0.2 --corner 0 --packet 64` |
| rate_small_4col_trap | small, 21 shots per subfield at 4 columns, trapezoid tables | `fsc_gen --seed 12 --columns 4 --stripes 2 --rows 6 --shots 21 --split 0.2 --corner 0 --packet 64 --trapezoid` |
