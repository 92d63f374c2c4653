087d44c05cc35093a6853df0269c1db75413a1c04534ae97301bda0727297a83  build/compact/final.def
da4a71e1e937b44a06dd3efbde0c0ec30e56b503bbc3ae3c2d78b7e9b4332fda  build/compact/final.v
