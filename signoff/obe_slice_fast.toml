# Book slice, 1.15 GHz grade: the second revision's function, built from synthesis at 0.869 ns
include = "signoff/obe_slice_fast.limits.toml"
design = "build/fast/obe_slice.json"

# layout stage whose DEF is judged; -D stage=stitch takes the placed design
[vars]
stage = "final"

[files]
synth = "build/obe_slice_fast/synth/obe_slice.v"
def = "build/obe_slice_fast/$stage/obe_slice.def"
gds = "build/obe_slice_fast/final/obe_slice.gds"

# Feed points where the top's M8 straps land on the slice's M5 straps, in the
# frame of an upright slice, as the top's grid step writes them
[power]
sources.VDD = [["M5", 2.868, 4.533], ["M5", 2.868, 10.855], ["M5", 2.868, 17.177], ["M5", 2.868, 23.499], ["M5", 2.868, 29.821], ["M5", 2.868, 36.143], ["M5", 2.868, 42.465], ["M5", 2.868, 48.787], ["M5", 2.868, 55.109], ["M5", 2.868, 61.431], ["M5", 2.868, 67.753], ["M5", 2.868, 74.075], ["M5", 2.868, 80.397], ["M5", 2.868, 86.719], ["M5", 2.868, 93.041], ["M5", 8.268, 4.533], ["M5", 8.268, 10.855], ["M5", 8.268, 17.177], ["M5", 8.268, 23.499], ["M5", 8.268, 29.821], ["M5", 8.268, 36.143], ["M5", 8.268, 42.465], ["M5", 8.268, 48.787], ["M5", 8.268, 55.109], ["M5", 8.268, 61.431], ["M5", 8.268, 67.753], ["M5", 8.268, 74.075], ["M5", 8.268, 80.397], ["M5", 8.268, 86.719], ["M5", 8.268, 93.041], ["M5", 13.668, 4.533], ["M5", 13.668, 10.855], ["M5", 13.668, 17.177], ["M5", 13.668, 23.499], ["M5", 13.668, 29.821], ["M5", 13.668, 36.143], ["M5", 13.668, 42.465], ["M5", 13.668, 48.787], ["M5", 13.668, 55.109], ["M5", 13.668, 61.431], ["M5", 13.668, 67.753], ["M5", 13.668, 74.075], ["M5", 13.668, 80.397], ["M5", 13.668, 86.719], ["M5", 13.668, 93.041], ["M5", 19.068, 4.533], ["M5", 19.068, 10.855], ["M5", 19.068, 17.177], ["M5", 19.068, 23.499], ["M5", 19.068, 29.821], ["M5", 19.068, 36.143], ["M5", 19.068, 42.465], ["M5", 19.068, 48.787], ["M5", 19.068, 55.109], ["M5", 19.068, 61.431], ["M5", 19.068, 67.753], ["M5", 19.068, 74.075], ["M5", 19.068, 80.397], ["M5", 19.068, 86.719], ["M5", 19.068, 93.041], ["M5", 24.468, 4.533], ["M5", 24.468, 10.855], ["M5", 24.468, 17.177], ["M5", 24.468, 23.499], ["M5", 24.468, 29.821], ["M5", 24.468, 36.143], ["M5", 24.468, 42.465], ["M5", 24.468, 48.787], ["M5", 24.468, 55.109], ["M5", 24.468, 61.431], ["M5", 24.468, 67.753], ["M5", 24.468, 74.075], ["M5", 24.468, 80.397], ["M5", 24.468, 86.719], ["M5", 24.468, 93.041], ["M5", 29.868, 4.533], ["M5", 29.868, 10.855], ["M5", 29.868, 17.177], ["M5", 29.868, 23.499], ["M5", 29.868, 29.821], ["M5", 29.868, 36.143], ["M5", 29.868, 42.465], ["M5", 29.868, 48.787], ["M5", 29.868, 55.109], ["M5", 29.868, 61.431], ["M5", 29.868, 67.753], ["M5", 29.868, 74.075], ["M5", 29.868, 80.397], ["M5", 29.868, 86.719], ["M5", 29.868, 93.041], ["M5", 35.268, 4.533], ["M5", 35.268, 10.855], ["M5", 35.268, 17.177], ["M5", 35.268, 23.499], ["M5", 35.268, 29.821], ["M5", 35.268, 36.143], ["M5", 35.268, 42.465], ["M5", 35.268, 48.787], ["M5", 35.268, 55.109], ["M5", 35.268, 61.431], ["M5", 35.268, 67.753], ["M5", 35.268, 74.075], ["M5", 35.268, 80.397], ["M5", 35.268, 86.719], ["M5", 35.268, 93.041], ["M5", 40.668, 4.533], ["M5", 40.668, 10.855], ["M5", 40.668, 17.177], ["M5", 40.668, 23.499], ["M5", 40.668, 29.821], ["M5", 40.668, 36.143], ["M5", 40.668, 42.465], ["M5", 40.668, 48.787], ["M5", 40.668, 55.109], ["M5", 40.668, 61.431], ["M5", 40.668, 67.753], ["M5", 40.668, 74.075], ["M5", 40.668, 80.397], ["M5", 40.668, 86.719], ["M5", 40.668, 93.041], ["M5", 46.068, 4.533], ["M5", 46.068, 10.855], ["M5", 46.068, 17.177], ["M5", 46.068, 23.499], ["M5", 46.068, 29.821], ["M5", 46.068, 36.143], ["M5", 46.068, 42.465], ["M5", 46.068, 48.787], ["M5", 46.068, 55.109], ["M5", 46.068, 61.431], ["M5", 46.068, 67.753], ["M5", 46.068, 74.075], ["M5", 46.068, 80.397], ["M5", 46.068, 86.719], ["M5", 46.068, 93.041], ["M5", 51.468, 4.533], ["M5", 51.468, 10.855], ["M5", 51.468, 17.177], ["M5", 51.468, 23.499], ["M5", 51.468, 29.821], ["M5", 51.468, 36.143], ["M5", 51.468, 42.465], ["M5", 51.468, 48.787], ["M5", 51.468, 55.109], ["M5", 51.468, 61.431], ["M5", 51.468, 67.753], ["M5", 51.468, 74.075], ["M5", 51.468, 80.397], ["M5", 51.468, 86.719], ["M5", 51.468, 93.041], ["M5", 56.868, 4.533], ["M5", 56.868, 10.855], ["M5", 56.868, 17.177], ["M5", 56.868, 23.499], ["M5", 56.868, 29.821], ["M5", 56.868, 36.143], ["M5", 56.868, 42.465], ["M5", 56.868, 48.787], ["M5", 56.868, 55.109], ["M5", 56.868, 61.431], ["M5", 56.868, 67.753], ["M5", 56.868, 74.075], ["M5", 56.868, 80.397], ["M5", 56.868, 86.719], ["M5", 56.868, 93.041], ["M5", 62.268, 4.533], ["M5", 62.268, 10.855], ["M5", 62.268, 17.177], ["M5", 62.268, 23.499], ["M5", 62.268, 29.821], ["M5", 62.268, 36.143], ["M5", 62.268, 42.465], ["M5", 62.268, 48.787], ["M5", 62.268, 55.109], ["M5", 62.268, 61.431], ["M5", 62.268, 67.753], ["M5", 62.268, 74.075], ["M5", 62.268, 80.397], ["M5", 62.268, 86.719], ["M5", 62.268, 93.041], ["M5", 67.668, 4.533], ["M5", 67.668, 10.855], ["M5", 67.668, 17.177], ["M5", 67.668, 23.499], ["M5", 67.668, 29.821], ["M5", 67.668, 36.143], ["M5", 67.668, 42.465], ["M5", 67.668, 48.787], ["M5", 67.668, 55.109], ["M5", 67.668, 61.431], ["M5", 67.668, 67.753], ["M5", 67.668, 74.075], ["M5", 67.668, 80.397], ["M5", 67.668, 86.719], ["M5", 67.668, 93.041], ["M5", 73.068, 4.533], ["M5", 73.068, 10.855], ["M5", 73.068, 17.177], ["M5", 73.068, 23.499], ["M5", 73.068, 29.821], ["M5", 73.068, 36.143], ["M5", 73.068, 42.465], ["M5", 73.068, 48.787], ["M5", 73.068, 55.109], ["M5", 73.068, 61.431], ["M5", 73.068, 67.753], ["M5", 73.068, 74.075], ["M5", 73.068, 80.397], ["M5", 73.068, 86.719], ["M5", 73.068, 93.041], ["M5", 78.468, 4.533], ["M5", 78.468, 10.855], ["M5", 78.468, 17.177], ["M5", 78.468, 23.499], ["M5", 78.468, 29.821], ["M5", 78.468, 36.143], ["M5", 78.468, 42.465], ["M5", 78.468, 48.787], ["M5", 78.468, 55.109], ["M5", 78.468, 61.431], ["M5", 78.468, 67.753], ["M5", 78.468, 74.075], ["M5", 78.468, 80.397], ["M5", 78.468, 86.719], ["M5", 78.468, 93.041], ["M5", 83.868, 4.533], ["M5", 83.868, 10.855], ["M5", 83.868, 17.177], ["M5", 83.868, 23.499], ["M5", 83.868, 29.821], ["M5", 83.868, 36.143], ["M5", 83.868, 42.465], ["M5", 83.868, 48.787], ["M5", 83.868, 55.109], ["M5", 83.868, 61.431], ["M5", 83.868, 67.753], ["M5", 83.868, 74.075], ["M5", 83.868, 80.397], ["M5", 83.868, 86.719], ["M5", 83.868, 93.041], ["M5", 89.268, 4.533], ["M5", 89.268, 10.855], ["M5", 89.268, 17.177], ["M5", 89.268, 23.499], ["M5", 89.268, 29.821], ["M5", 89.268, 36.143], ["M5", 89.268, 42.465], ["M5", 89.268, 48.787], ["M5", 89.268, 55.109], ["M5", 89.268, 61.431], ["M5", 89.268, 67.753], ["M5", 89.268, 74.075], ["M5", 89.268, 80.397], ["M5", 89.268, 86.719], ["M5", 89.268, 93.041], ["M5", 94.668, 4.533], ["M5", 94.668, 10.855], ["M5", 94.668, 17.177], ["M5", 94.668, 23.499], ["M5", 94.668, 29.821], ["M5", 94.668, 36.143], ["M5", 94.668, 42.465], ["M5", 94.668, 48.787], ["M5", 94.668, 55.109], ["M5", 94.668, 61.431], ["M5", 94.668, 67.753], ["M5", 94.668, 74.075], ["M5", 94.668, 80.397], ["M5", 94.668, 86.719], ["M5", 94.668, 93.041], ["M5", 100.068, 4.533], ["M5", 100.068, 10.855], ["M5", 100.068, 17.177], ["M5", 100.068, 23.499], ["M5", 100.068, 29.821], ["M5", 100.068, 36.143], ["M5", 100.068, 42.465], ["M5", 100.068, 48.787], ["M5", 100.068, 55.109], ["M5", 100.068, 61.431], ["M5", 100.068, 67.753], ["M5", 100.068, 74.075], ["M5", 100.068, 80.397], ["M5", 100.068, 86.719], ["M5", 100.068, 93.041], ["M5", 105.468, 4.533], ["M5", 105.468, 10.855], ["M5", 105.468, 17.177], ["M5", 105.468, 23.499], ["M5", 105.468, 29.821], ["M5", 105.468, 36.143], ["M5", 105.468, 42.465], ["M5", 105.468, 48.787], ["M5", 105.468, 55.109], ["M5", 105.468, 61.431], ["M5", 105.468, 67.753], ["M5", 105.468, 74.075], ["M5", 105.468, 80.397], ["M5", 105.468, 86.719], ["M5", 105.468, 93.041], ["M5", 110.868, 4.533], ["M5", 110.868, 10.855], ["M5", 110.868, 17.177], ["M5", 110.868, 23.499], ["M5", 110.868, 29.821], ["M5", 110.868, 36.143], ["M5", 110.868, 42.465], ["M5", 110.868, 48.787], ["M5", 110.868, 55.109], ["M5", 110.868, 61.431], ["M5", 110.868, 67.753], ["M5", 110.868, 74.075], ["M5", 110.868, 80.397], ["M5", 110.868, 86.719], ["M5", 110.868, 93.041], ["M5", 116.268, 4.533], ["M5", 116.268, 10.855], ["M5", 116.268, 17.177], ["M5", 116.268, 23.499], ["M5", 116.268, 29.821], ["M5", 116.268, 36.143], ["M5", 116.268, 42.465], ["M5", 116.268, 48.787], ["M5", 116.268, 55.109], ["M5", 116.268, 61.431], ["M5", 116.268, 67.753], ["M5", 116.268, 74.075], ["M5", 116.268, 80.397], ["M5", 116.268, 86.719], ["M5", 116.268, 93.041], ["M5", 121.668, 4.533], ["M5", 121.668, 10.855], ["M5", 121.668, 17.177], ["M5", 121.668, 23.499], ["M5", 121.668, 29.821], ["M5", 121.668, 36.143], ["M5", 121.668, 42.465], ["M5", 121.668, 48.787], ["M5", 121.668, 55.109], ["M5", 121.668, 61.431], ["M5", 121.668, 67.753], ["M5", 121.668, 74.075], ["M5", 121.668, 80.397], ["M5", 121.668, 86.719], ["M5", 121.668, 93.041], ["M5", 127.068, 4.533], ["M5", 127.068, 10.855], ["M5", 127.068, 17.177], ["M5", 127.068, 23.499], ["M5", 127.068, 29.821], ["M5", 127.068, 36.143], ["M5", 127.068, 42.465], ["M5", 127.068, 48.787], ["M5", 127.068, 55.109], ["M5", 127.068, 61.431], ["M5", 127.068, 67.753], ["M5", 127.068, 74.075], ["M5", 127.068, 80.397], ["M5", 127.068, 86.719], ["M5", 127.068, 93.041], ["M5", 132.468, 4.533], ["M5", 132.468, 10.855], ["M5", 132.468, 17.177], ["M5", 132.468, 23.499], ["M5", 132.468, 29.821], ["M5", 132.468, 36.143], ["M5", 132.468, 42.465], ["M5", 132.468, 48.787], ["M5", 132.468, 55.109], ["M5", 132.468, 61.431], ["M5", 132.468, 67.753], ["M5", 132.468, 74.075], ["M5", 132.468, 80.397], ["M5", 132.468, 86.719], ["M5", 132.468, 93.041], ["M5", 137.868, 4.533], ["M5", 137.868, 10.855], ["M5", 137.868, 17.177], ["M5", 137.868, 23.499], ["M5", 137.868, 29.821], ["M5", 137.868, 36.143], ["M5", 137.868, 42.465], ["M5", 137.868, 48.787], ["M5", 137.868, 55.109], ["M5", 137.868, 61.431], ["M5", 137.868, 67.753], ["M5", 137.868, 74.075], ["M5", 137.868, 80.397], ["M5", 137.868, 86.719], ["M5", 137.868, 93.041]]
sources.VSS = [["M5", 2.580, 1.372], ["M5", 2.580, 7.694], ["M5", 2.580, 14.016], ["M5", 2.580, 20.338], ["M5", 2.580, 26.660], ["M5", 2.580, 32.982], ["M5", 2.580, 39.304], ["M5", 2.580, 45.626], ["M5", 2.580, 51.948], ["M5", 2.580, 58.270], ["M5", 2.580, 64.592], ["M5", 2.580, 70.914], ["M5", 2.580, 77.236], ["M5", 2.580, 83.558], ["M5", 2.580, 89.880], ["M5", 2.580, 96.202], ["M5", 7.980, 1.372], ["M5", 7.980, 7.694], ["M5", 7.980, 14.016], ["M5", 7.980, 20.338], ["M5", 7.980, 26.660], ["M5", 7.980, 32.982], ["M5", 7.980, 39.304], ["M5", 7.980, 45.626], ["M5", 7.980, 51.948], ["M5", 7.980, 58.270], ["M5", 7.980, 64.592], ["M5", 7.980, 70.914], ["M5", 7.980, 77.236], ["M5", 7.980, 83.558], ["M5", 7.980, 89.880], ["M5", 7.980, 96.202], ["M5", 13.380, 1.372], ["M5", 13.380, 7.694], ["M5", 13.380, 14.016], ["M5", 13.380, 20.338], ["M5", 13.380, 26.660], ["M5", 13.380, 32.982], ["M5", 13.380, 39.304], ["M5", 13.380, 45.626], ["M5", 13.380, 51.948], ["M5", 13.380, 58.270], ["M5", 13.380, 64.592], ["M5", 13.380, 70.914], ["M5", 13.380, 77.236], ["M5", 13.380, 83.558], ["M5", 13.380, 89.880], ["M5", 13.380, 96.202], ["M5", 18.780, 1.372], ["M5", 18.780, 7.694], ["M5", 18.780, 14.016], ["M5", 18.780, 20.338], ["M5", 18.780, 26.660], ["M5", 18.780, 32.982], ["M5", 18.780, 39.304], ["M5", 18.780, 45.626], ["M5", 18.780, 51.948], ["M5", 18.780, 58.270], ["M5", 18.780, 64.592], ["M5", 18.780, 70.914], ["M5", 18.780, 77.236], ["M5", 18.780, 83.558], ["M5", 18.780, 89.880], ["M5", 18.780, 96.202], ["M5", 24.180, 1.372], ["M5", 24.180, 7.694], ["M5", 24.180, 14.016], ["M5", 24.180, 20.338], ["M5", 24.180, 26.660], ["M5", 24.180, 32.982], ["M5", 24.180, 39.304], ["M5", 24.180, 45.626], ["M5", 24.180, 51.948], ["M5", 24.180, 58.270], ["M5", 24.180, 64.592], ["M5", 24.180, 70.914], ["M5", 24.180, 77.236], ["M5", 24.180, 83.558], ["M5", 24.180, 89.880], ["M5", 24.180, 96.202], ["M5", 29.580, 1.372], ["M5", 29.580, 7.694], ["M5", 29.580, 14.016], ["M5", 29.580, 20.338], ["M5", 29.580, 26.660], ["M5", 29.580, 32.982], ["M5", 29.580, 39.304], ["M5", 29.580, 45.626], ["M5", 29.580, 51.948], ["M5", 29.580, 58.270], ["M5", 29.580, 64.592], ["M5", 29.580, 70.914], ["M5", 29.580, 77.236], ["M5", 29.580, 83.558], ["M5", 29.580, 89.880], ["M5", 29.580, 96.202], ["M5", 34.980, 1.372], ["M5", 34.980, 7.694], ["M5", 34.980, 14.016], ["M5", 34.980, 20.338], ["M5", 34.980, 26.660], ["M5", 34.980, 32.982], ["M5", 34.980, 39.304], ["M5", 34.980, 45.626], ["M5", 34.980, 51.948], ["M5", 34.980, 58.270], ["M5", 34.980, 64.592], ["M5", 34.980, 70.914], ["M5", 34.980, 77.236], ["M5", 34.980, 83.558], ["M5", 34.980, 89.880], ["M5", 34.980, 96.202], ["M5", 40.380, 1.372], ["M5", 40.380, 7.694], ["M5", 40.380, 14.016], ["M5", 40.380, 20.338], ["M5", 40.380, 26.660], ["M5", 40.380, 32.982], ["M5", 40.380, 39.304], ["M5", 40.380, 45.626], ["M5", 40.380, 51.948], ["M5", 40.380, 58.270], ["M5", 40.380, 64.592], ["M5", 40.380, 70.914], ["M5", 40.380, 77.236], ["M5", 40.380, 83.558], ["M5", 40.380, 89.880], ["M5", 40.380, 96.202], ["M5", 45.780, 1.372], ["M5", 45.780, 7.694], ["M5", 45.780, 14.016], ["M5", 45.780, 20.338], ["M5", 45.780, 26.660], ["M5", 45.780, 32.982], ["M5", 45.780, 39.304], ["M5", 45.780, 45.626], ["M5", 45.780, 51.948], ["M5", 45.780, 58.270], ["M5", 45.780, 64.592], ["M5", 45.780, 70.914], ["M5", 45.780, 77.236], ["M5", 45.780, 83.558], ["M5", 45.780, 89.880], ["M5", 45.780, 96.202], ["M5", 51.180, 1.372], ["M5", 51.180, 7.694], ["M5", 51.180, 14.016], ["M5", 51.180, 20.338], ["M5", 51.180, 26.660], ["M5", 51.180, 32.982], ["M5", 51.180, 39.304], ["M5", 51.180, 45.626], ["M5", 51.180, 51.948], ["M5", 51.180, 58.270], ["M5", 51.180, 64.592], ["M5", 51.180, 70.914], ["M5", 51.180, 77.236], ["M5", 51.180, 83.558], ["M5", 51.180, 89.880], ["M5", 51.180, 96.202], ["M5", 56.580, 1.372], ["M5", 56.580, 7.694], ["M5", 56.580, 14.016], ["M5", 56.580, 20.338], ["M5", 56.580, 26.660], ["M5", 56.580, 32.982], ["M5", 56.580, 39.304], ["M5", 56.580, 45.626], ["M5", 56.580, 51.948], ["M5", 56.580, 58.270], ["M5", 56.580, 64.592], ["M5", 56.580, 70.914], ["M5", 56.580, 77.236], ["M5", 56.580, 83.558], ["M5", 56.580, 89.880], ["M5", 56.580, 96.202], ["M5", 61.980, 1.372], ["M5", 61.980, 7.694], ["M5", 61.980, 14.016], ["M5", 61.980, 20.338], ["M5", 61.980, 26.660], ["M5", 61.980, 32.982], ["M5", 61.980, 39.304], ["M5", 61.980, 45.626], ["M5", 61.980, 51.948], ["M5", 61.980, 58.270], ["M5", 61.980, 64.592], ["M5", 61.980, 70.914], ["M5", 61.980, 77.236], ["M5", 61.980, 83.558], ["M5", 61.980, 89.880], ["M5", 61.980, 96.202], ["M5", 67.380, 1.372], ["M5", 67.380, 7.694], ["M5", 67.380, 14.016], ["M5", 67.380, 20.338], ["M5", 67.380, 26.660], ["M5", 67.380, 32.982], ["M5", 67.380, 39.304], ["M5", 67.380, 45.626], ["M5", 67.380, 51.948], ["M5", 67.380, 58.270], ["M5", 67.380, 64.592], ["M5", 67.380, 70.914], ["M5", 67.380, 77.236], ["M5", 67.380, 83.558], ["M5", 67.380, 89.880], ["M5", 67.380, 96.202], ["M5", 72.780, 1.372], ["M5", 72.780, 7.694], ["M5", 72.780, 14.016], ["M5", 72.780, 20.338], ["M5", 72.780, 26.660], ["M5", 72.780, 32.982], ["M5", 72.780, 39.304], ["M5", 72.780, 45.626], ["M5", 72.780, 51.948], ["M5", 72.780, 58.270], ["M5", 72.780, 64.592], ["M5", 72.780, 70.914], ["M5", 72.780, 77.236], ["M5", 72.780, 83.558], ["M5", 72.780, 89.880], ["M5", 72.780, 96.202], ["M5", 78.180, 1.372], ["M5", 78.180, 7.694], ["M5", 78.180, 14.016], ["M5", 78.180, 20.338], ["M5", 78.180, 26.660], ["M5", 78.180, 32.982], ["M5", 78.180, 39.304], ["M5", 78.180, 45.626], ["M5", 78.180, 51.948], ["M5", 78.180, 58.270], ["M5", 78.180, 64.592], ["M5", 78.180, 70.914], ["M5", 78.180, 77.236], ["M5", 78.180, 83.558], ["M5", 78.180, 89.880], ["M5", 78.180, 96.202], ["M5", 83.580, 1.372], ["M5", 83.580, 7.694], ["M5", 83.580, 14.016], ["M5", 83.580, 20.338], ["M5", 83.580, 26.660], ["M5", 83.580, 32.982], ["M5", 83.580, 39.304], ["M5", 83.580, 45.626], ["M5", 83.580, 51.948], ["M5", 83.580, 58.270], ["M5", 83.580, 64.592], ["M5", 83.580, 70.914], ["M5", 83.580, 77.236], ["M5", 83.580, 83.558], ["M5", 83.580, 89.880], ["M5", 83.580, 96.202], ["M5", 88.980, 1.372], ["M5", 88.980, 7.694], ["M5", 88.980, 14.016], ["M5", 88.980, 20.338], ["M5", 88.980, 26.660], ["M5", 88.980, 32.982], ["M5", 88.980, 39.304], ["M5", 88.980, 45.626], ["M5", 88.980, 51.948], ["M5", 88.980, 58.270], ["M5", 88.980, 64.592], ["M5", 88.980, 70.914], ["M5", 88.980, 77.236], ["M5", 88.980, 83.558], ["M5", 88.980, 89.880], ["M5", 88.980, 96.202], ["M5", 94.380, 1.372], ["M5", 94.380, 7.694], ["M5", 94.380, 14.016], ["M5", 94.380, 20.338], ["M5", 94.380, 26.660], ["M5", 94.380, 32.982], ["M5", 94.380, 39.304], ["M5", 94.380, 45.626], ["M5", 94.380, 51.948], ["M5", 94.380, 58.270], ["M5", 94.380, 64.592], ["M5", 94.380, 70.914], ["M5", 94.380, 77.236], ["M5", 94.380, 83.558], ["M5", 94.380, 89.880], ["M5", 94.380, 96.202], ["M5", 99.780, 1.372], ["M5", 99.780, 7.694], ["M5", 99.780, 14.016], ["M5", 99.780, 20.338], ["M5", 99.780, 26.660], ["M5", 99.780, 32.982], ["M5", 99.780, 39.304], ["M5", 99.780, 45.626], ["M5", 99.780, 51.948], ["M5", 99.780, 58.270], ["M5", 99.780, 64.592], ["M5", 99.780, 70.914], ["M5", 99.780, 77.236], ["M5", 99.780, 83.558], ["M5", 99.780, 89.880], ["M5", 99.780, 96.202], ["M5", 105.180, 1.372], ["M5", 105.180, 7.694], ["M5", 105.180, 14.016], ["M5", 105.180, 20.338], ["M5", 105.180, 26.660], ["M5", 105.180, 32.982], ["M5", 105.180, 39.304], ["M5", 105.180, 45.626], ["M5", 105.180, 51.948], ["M5", 105.180, 58.270], ["M5", 105.180, 64.592], ["M5", 105.180, 70.914], ["M5", 105.180, 77.236], ["M5", 105.180, 83.558], ["M5", 105.180, 89.880], ["M5", 105.180, 96.202], ["M5", 110.580, 1.372], ["M5", 110.580, 7.694], ["M5", 110.580, 14.016], ["M5", 110.580, 20.338], ["M5", 110.580, 26.660], ["M5", 110.580, 32.982], ["M5", 110.580, 39.304], ["M5", 110.580, 45.626], ["M5", 110.580, 51.948], ["M5", 110.580, 58.270], ["M5", 110.580, 64.592], ["M5", 110.580, 70.914], ["M5", 110.580, 77.236], ["M5", 110.580, 83.558], ["M5", 110.580, 89.880], ["M5", 110.580, 96.202], ["M5", 115.980, 1.372], ["M5", 115.980, 7.694], ["M5", 115.980, 14.016], ["M5", 115.980, 20.338], ["M5", 115.980, 26.660], ["M5", 115.980, 32.982], ["M5", 115.980, 39.304], ["M5", 115.980, 45.626], ["M5", 115.980, 51.948], ["M5", 115.980, 58.270], ["M5", 115.980, 64.592], ["M5", 115.980, 70.914], ["M5", 115.980, 77.236], ["M5", 115.980, 83.558], ["M5", 115.980, 89.880], ["M5", 115.980, 96.202], ["M5", 121.380, 1.372], ["M5", 121.380, 7.694], ["M5", 121.380, 14.016], ["M5", 121.380, 20.338], ["M5", 121.380, 26.660], ["M5", 121.380, 32.982], ["M5", 121.380, 39.304], ["M5", 121.380, 45.626], ["M5", 121.380, 51.948], ["M5", 121.380, 58.270], ["M5", 121.380, 64.592], ["M5", 121.380, 70.914], ["M5", 121.380, 77.236], ["M5", 121.380, 83.558], ["M5", 121.380, 89.880], ["M5", 121.380, 96.202], ["M5", 126.780, 1.372], ["M5", 126.780, 7.694], ["M5", 126.780, 14.016], ["M5", 126.780, 20.338], ["M5", 126.780, 26.660], ["M5", 126.780, 32.982], ["M5", 126.780, 39.304], ["M5", 126.780, 45.626], ["M5", 126.780, 51.948], ["M5", 126.780, 58.270], ["M5", 126.780, 64.592], ["M5", 126.780, 70.914], ["M5", 126.780, 77.236], ["M5", 126.780, 83.558], ["M5", 126.780, 89.880], ["M5", 126.780, 96.202], ["M5", 132.180, 1.372], ["M5", 132.180, 7.694], ["M5", 132.180, 14.016], ["M5", 132.180, 20.338], ["M5", 132.180, 26.660], ["M5", 132.180, 32.982], ["M5", 132.180, 39.304], ["M5", 132.180, 45.626], ["M5", 132.180, 51.948], ["M5", 132.180, 58.270], ["M5", 132.180, 64.592], ["M5", 132.180, 70.914], ["M5", 132.180, 77.236], ["M5", 132.180, 83.558], ["M5", 132.180, 89.880], ["M5", 132.180, 96.202], ["M5", 137.580, 1.372], ["M5", 137.580, 7.694], ["M5", 137.580, 14.016], ["M5", 137.580, 20.338], ["M5", 137.580, 26.660], ["M5", 137.580, 32.982], ["M5", 137.580, 39.304], ["M5", 137.580, 45.626], ["M5", 137.580, 51.948], ["M5", 137.580, 58.270], ["M5", 137.580, 64.592], ["M5", 137.580, 70.914], ["M5", 137.580, 77.236], ["M5", 137.580, 83.558], ["M5", 137.580, 89.880], ["M5", 137.580, 96.202]]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

# the order table's macro, only in the top's RTL that the bench runs around the slice
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[mode]]
name = "func"
sdc = ["constraints/obe_slice_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obe_slice_shift.sdc"]

# port budgets, derived in the specification from the top's wire lengths
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.03, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The scan chain ends pass straight to top ports: the top's 470 ps budget,
# the top's wire and buffers, and the earlier reference of the whole block
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest slice register, the imbalance threshold, holds 26 bits"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice takes its reset already synchronized, so it has no synchronizer for test mode to bypass"

