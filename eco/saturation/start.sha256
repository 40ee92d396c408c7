ffc1504fedd55a571e8b359a65f75a8a3fafce638a5e8883b82b780fea1a1d28  final.def
