# sha256 of each grade's base DEF, as release 1.4 built it (run 15)
900 6edf32f48ace0647c3d5ae9de40e4d682b4bc440e2a58413e7b4af7fb3af70a7
1000 5c986578cef5ccb4cb16289b9e2e898ed9cfe11c196706bef547ce2d1e2b4aa2
