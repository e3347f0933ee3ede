4fda6cc2e4337b51a49fb7616b2e0df8c6754a064905bc3e2ce765bd9dd50367  6_final.def
98f838ca9f0c0fe505c4122ac6a47a52ae8394449e64197cc5a9df9d7a03103d  6_final.gds
