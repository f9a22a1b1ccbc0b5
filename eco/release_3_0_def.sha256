f32bdbf4fe9a8b5f56d8212dfb2f3a947c0e04494083a7453bf88c199de65043  build/flow/final.def
