03a94645bbf2ced284e931d25cf89ddb0a084073dd8169a57626cb38617d3350  6_final.def
35b3ca70a4ee21fbf092b35e996ae024c8057a247baacf7f809774bcad3a0338  6_final.gds
