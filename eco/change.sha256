# sha256 of each grade's patched DEF, as release 1.3.1 built it (run 14)
900 b8b0d70fa6c1e14ef00fd32bb58a00ec5bac3f54ced7c9961b09f015a4915acf
1000 2f8fe7138b233612dd8199d155214ac83fdb730ce8f2ac2959fd381daa3ae160
