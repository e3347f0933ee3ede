0aecdba005814d245c4c9d0b579e250559526e49b1c12322f56b2ea1bceda6ae  6_final.def
0f677a22ce184a343f438f7aa225117ca15d875f420621d0ab3c951d1d461f15  6_final.gds
