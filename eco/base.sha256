# sha256 of each part's base DEF, named by its sign-off configuration
# canopus_ats and canopus_ats_1000 as release 1.4 built them (run 15)
canopus_ats 7ac55d56d7a8a36a86ffc1b6a5dd0f40523dc94d42a0c065e5ebb4dd07914245
canopus_ats_1000 05a71f5f3ff26b0addcad3d46ad6ca58c3c8bfe623d57b2a7828075111be4e5f
