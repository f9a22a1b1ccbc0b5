30a8b008fd8456af2c82a6ed6dfa52a5cf0515eabd3ffe9a1b2deced4d798979  build/flow/final.def
