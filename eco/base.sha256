# sha256 of each grade's base DEF, as release 1.4 built it (run 15)
900 7ac55d56d7a8a36a86ffc1b6a5dd0f40523dc94d42a0c065e5ebb4dd07914245
1000 05a71f5f3ff26b0addcad3d46ad6ca58c3c8bfe623d57b2a7828075111be4e5f
