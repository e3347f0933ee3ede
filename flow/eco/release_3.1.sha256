a41ab7ab7ebe322619637c306670e85dec5a51ca7c390151046c411e553c7b67  6_final.def
8214b4ee4aa66cb5bceac8e3f11adac4c58e795d93116fc73e1b9e219a220d4d  6_final.gds
