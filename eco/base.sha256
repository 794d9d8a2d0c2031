# sha256 of each part's base DEF, named by its sign-off configuration
# every part as release 1.7 built it (run 18); the DEFs of releases 1.4 to 1.6 rebuild at commit e6c59e4
canopus_ats 3c554336f11c22b8664317aa66af7d9844938527e708e8bec9ffe8be2539b6ca
canopus_ats_1000 82b3b52d51e761f939617076b93acde266a2bb56d947bdc5a06566cb983fd479
canopus_ats_compact 62d1487314423d17e711c2b9860e85fc9e0ee71653f327bc9b10fabf781ba596
canopus_ats_wide efe48004f8d8b6b234ce9165925577d02aab391ab7adc2331ea6efe73f081544
