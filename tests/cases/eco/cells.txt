cell SDFHx1_ASAP7_75t_R 1512 270
pin CLK INPUT M1 18 90 36 180
pin D INPUT M1 180 90 198 180
pin SE INPUT M1 342 90 360 180
pin SI INPUT M1 504 90 522 180
pin QN OUTPUT M1 1458 36 1476 234
cell AO21x1_ASAP7_75t_R 324 270
pin A1 INPUT M1 18 90 36 180
pin A2 INPUT M1 72 90 90 180
pin B INPUT M1 126 90 144 180
pin Y OUTPUT M1 288 36 306 234
cell AO21x1_ASAP7_75t_L 324 270
pin A1 INPUT M1 18 90 36 180
pin A2 INPUT M1 72 90 90 180
pin B INPUT M1 126 90 144 180
pin Y OUTPUT M1 288 36 306 234
cell AO21x2_ASAP7_75t_R 378 270
pin A1 INPUT M1 18 90 36 180
pin A2 INPUT M1 72 90 90 180
pin B INPUT M1 126 90 144 180
pin Y OUTPUT M1 342 36 360 234
cell NAND2x1_ASAP7_75t_R 270 270
pin A INPUT M1 18 90 36 180
pin B INPUT M1 72 90 90 180
pin Y OUTPUT M1 234 36 252 234
cell NAND2x1_ASAP7_75t_L 270 270
pin A INPUT M1 18 90 36 180
pin B INPUT M1 72 90 90 180
pin Y OUTPUT M1 234 36 252 234
cell INVx2_ASAP7_75t_R 216 270
pin A INPUT M1 18 90 36 180
pin Y OUTPUT M1 180 36 198 234
cell INVx2_ASAP7_75t_L 216 270
pin A INPUT M1 18 90 36 180
pin Y OUTPUT M1 180 36 198 234
cell INVx3_ASAP7_75t_R 270 270
pin A INPUT M1 18 90 36 180
pin Y OUTPUT M1 234 36 252 234
cell INVx4_ASAP7_75t_R 324 270
pin A INPUT M1 18 90 36 180
pin Y OUTPUT M1 288 36 306 234
cell BUFx2_ASAP7_75t_R 270 270
pin A INPUT M1 18 90 36 180
pin Y OUTPUT M1 234 36 252 234
cell BUFx2_ASAP7_75t_L 270 270
pin A INPUT M1 18 90 36 180
pin Y OUTPUT M1 234 36 252 234
cell BUFx4_ASAP7_75t_R 378 270
pin A INPUT M1 18 90 36 180
pin Y OUTPUT M1 342 36 360 234
cell BUFx8_ASAP7_75t_R 540 270
pin A INPUT M1 18 90 36 180
pin Y OUTPUT M1 504 36 522 234
cell HB1xp67_ASAP7_75t_R 270 270
pin A INPUT M1 18 90 36 180
pin Y OUTPUT M1 234 36 252 234
cell FILLER_ASAP7_75t_R 54 270
