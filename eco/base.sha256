# sha256 of each part's base DEF, named by its sign-off configuration
# every part as release 1.8 built it (run 19); the DEFs of release 1.7 rebuild at commit 4bbcfa8, and those of
# releases 1.4 to 1.6 at e6c59e4
canopus_ats ff4575b73ef8936af6aca17f088278b385a752dce696d5cc10c87bf84a8824e8
canopus_ats_1000 fef006e03e8eaa55b75fa76e564b608f2417e14c4581e37d9e2aaf99b1ce9224
canopus_ats_compact 5bd1189c90be8bb54538b5e61fb34c9f5a225464713502669ac88da81e480796
canopus_ats_wide f1f95050f0dda7163bd6e4f2937739b410863837a0d7e63e50ccc95293ab27f8
