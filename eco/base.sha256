# sha256 of each part's base DEF, named by its sign-off configuration
# every part as release 1.9 built it (run 20, the 900 MHz part unchanged from run 19); the DEFs of release 1.8
# rebuild at commit 0a62580, those of release 1.7 at 4bbcfa8, and those of releases 1.4 to 1.6 at e6c59e4
canopus_ats ff4575b73ef8936af6aca17f088278b385a752dce696d5cc10c87bf84a8824e8
canopus_ats_1000 bd694e78097cb5993779144ee9873dbbc98411f270c7bfc1e7721d437e81cc94
canopus_ats_compact 6d8b52b2afdc042ca373df65014633690719372bf8a8614ee5715579c14d5d15
canopus_ats_wide 2474c407ac8a59d21e366a41d38b9250ecb5b306d95284a3357b3346340ec816
