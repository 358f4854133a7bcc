51e0ae506313450f0d2dfd8ff06c69c9db50c41a80d6d8ac5bea95b309c8f3f6  build/flow/eco/6_final.def
30d92305a417f1eb3898b06f18e0c0f418eda3f90c76c45027cda376929c082a  build/flow/capture/7_final.def
