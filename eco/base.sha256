c969cf69004f1cbd824be4b833f6a385c48862de301fa310280dc14f048c5bf2  build/flow/final.def
8cec54420cbee93bf5296a137681762a4b6f25645a03dd465ebdc5ca30d57229  build/flow/final.v
