3d41bf4ef8dcee88fbad5f30fd367fa3c662db53c1419b82b848967b7935098d  mde_top/6_final.def
c1a18e2b593edc1a95517807a1e59c71f243bd2b91fb668e173b17608595a526  mde_tile/6_final.def
