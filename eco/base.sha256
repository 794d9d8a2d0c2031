# sha256 of each part's base DEF, named by its sign-off configuration
# canopus_ats and canopus_ats_1000 as release 1.4 built them (run 15)
canopus_ats 7ac55d56d7a8a36a86ffc1b6a5dd0f40523dc94d42a0c065e5ebb4dd07914245
canopus_ats_1000 05a71f5f3ff26b0addcad3d46ad6ca58c3c8bfe623d57b2a7828075111be4e5f
# canopus_ats_compact as release 1.5 built it (run 16)
canopus_ats_compact 380b8fa544437e2d49eb67d59fb8009a2de5797b43b06fc4adf8fb78e191bef4
# canopus_ats_wide as release 1.6 built it (run 17)
canopus_ats_wide ad14156a17d4dd08ef751d1fe921c9b22ea246efbfdfe944e83a2d6e43037abd
