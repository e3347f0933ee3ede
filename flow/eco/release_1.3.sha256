2e3c0a9a9724817336f5841585f04c12873587d59bb3d754d6fb922659a2e277  6_final.def
